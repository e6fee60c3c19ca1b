`timescale 1ns/1ps

// Self-checking top-level testbench of oce
module oce_tb;

  import oce_model_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_RADIUS = 12'h010;
  localparam logic [11:0] REG_ORIGIN_X = 12'h014;
  localparam logic [11:0] REG_ORIGIN_Y = 12'h018;
  localparam logic [11:0] REG_ORIGIN_Z = 12'h01C;
  localparam logic [11:0] REG_ACTIVE_X = 12'h020;
  localparam logic [11:0] REG_ACTIVE_Y = 12'h024;
  localparam logic [11:0] REG_ACTIVE_Z = 12'h028;
  localparam logic [11:0] REG_FREE_BLOCKS = 12'h02C;
  localparam logic [11:0] REG_QUERY_COUNT = 12'h030;
  localparam logic [11:0] REG_POINTS = 12'h038;
  localparam logic [11:0] REG_LAST = 12'h04C;

  localparam real RESET_MINIMUM_NS = 40.0;
  localparam int RESET_EDGES = 16;
  localparam int BACKPRESSURE_RESULTS = 8;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int LATENCY_BOUND = 44;
  localparam int SHARED_EXTRA = 12;

  // clocks and resets
  real core_period;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;

  // ports
  logic query_valid = 0;
  logic query_ready;
  logic [71:0] query_data = '0;
  logic insert_valid = 0;
  logic insert_ready;
  logic [63:0] insert_data = '0;
  logic result_valid;
  logic result_ready = 0;
  logic [127:0] result_data;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [7:0] scan_out;

  // one slave on the bus, so it drives HREADY
  assign ahb_hready = ahb_hreadyout;

  oce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_data(query_data),
    .insert_valid(insert_valid),
    .insert_ready(insert_ready),
    .insert_data(insert_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // the fabric clock is offset so that its edges never meet the core clock's
  initial begin
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // run control
  string test_name = "workload";
  int seed = 1;
  bit failed = 0;
  longint core_cycle = 0;
  oce_model model;
  oce_random stimulus;
  oce_random readiness;
  oce_random polling;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", reason, core_cycle, $realtime);
    failed = 1;
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // streams

  oce_traffic traffic;
  query_record_t outstanding[int];
  logic [127:0] current_beats[$];
  bit core_checks_on = 0;
  int core_edges_in_reset = 0;
  bit result_hold = 0;
  logic [127:0] result_held = '0;
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_gap = 0;
  longint last_handshake_cycle = 0;

  int queries_accepted = 0;
  int inserts_accepted = 0;
  int results_done = 0;
  int ready_phase = 0;
  int phase_results[8];
  longint last_latency = 0;
  bit record_results = 0;
  longint result_done_cycle[$];
  bit measure_cost = 0;
  longint cost_leaves = 0;
  longint cost_points = 0;
  longint cost_queries = 0;
  bit record_inserts = 0;
  longint insert_offer_cycle = 0;
  longint insert_first_offer = 0;
  longint insert_accept_cycle[$];
  int insert_stalls = 0;
  bit record_latency = 0;
  longint latency_of[int];

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n)
      core_edges_in_reset = core_edges_in_reset + 1;
    else
      core_edges_in_reset = 0;

    if (core_checks_on)
      check_stream_outputs();

    // handshakes at this edge
    if (core_checks_on && query_valid && query_ready) begin
      query_accepted(query_data);
      void'(traffic.query_pending.pop_front());
    end
    if (core_checks_on && insert_valid && insert_ready) begin
      insert_accepted(insert_data);
      void'(traffic.insert_pending.pop_front());
      void'(traffic.insert_not_before.pop_front());
    end
    if (core_checks_on && result_valid && result_ready)
      beat_taken(result_data);
    result_hold = core_checks_on && result_valid && !result_ready;
    result_held = result_data;

    // sources hold an offered item until it is taken
    if (!core_rst_n) begin
      query_valid <= 0;
      insert_valid <= 0;
    end else begin
      if (!(query_valid && !query_ready)) begin
        query_valid <= traffic.query_pending.size() > 0;
        if (traffic.query_pending.size() > 0)
          query_data <= traffic.query_pending[0];
      end
      if (!(insert_valid && !insert_ready)) begin
        if (traffic.insert_pending.size() > 0 && traffic.insert_not_before[0] <= core_cycle + 1) begin
          insert_valid <= 1;
          insert_data <= traffic.insert_pending[0];
          insert_offer_cycle = core_cycle + 1;
        end else begin
          insert_valid <= 0;
        end
      end
    end
    result_ready <= next_result_ready();
  end

  function automatic void check_stream_outputs();
    if (core_edges_in_reset > 3) begin
      if (query_ready !== 1'b0 || insert_ready !== 1'b0 || result_valid !== 1'b0)
        fail($sformatf("query_ready %b, insert_ready %b, result_valid %b during core reset", query_ready,
                       insert_ready, result_valid));
    end else if (core_edges_in_reset == 0) begin
      if ($isunknown({query_ready, insert_ready, result_valid}))
        fail("unknown handshake output after reset");
      if (result_hold && (result_valid !== 1'b1 || result_data !== result_held))
        fail($sformatf("an offered result beat changed or was withdrawn before it was taken (was %h)", result_held));
      if (result_valid === 1'b1 && outstanding.size() == 0 && current_beats.size() == 0)
        fail($sformatf("result beat %h with no query outstanding", result_data));
      if (query_valid || insert_valid || outstanding.size() > 0) begin
        if (core_cycle - last_handshake_cycle > 40000)
          fail("no stream handshake for 40000 cycles while traffic waits");
      end else begin
        last_handshake_cycle = core_cycle;
      end
    end
  endfunction

  function automatic logic next_result_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return readiness.range(0, 99) < ready_percent;
      2: begin
        // one-cycle pulses with one to six low cycles between them
        if (result_ready) begin
          ready_gap = readiness.range(1, 6);
          return 1'b0;
        end
        if (ready_gap > 1) begin
          ready_gap--;
          return 1'b0;
        end
        return 1'b1;
      end
      3: begin
        // long stalls broken by one to three ready cycles
        if (ready_gap > 0) begin
          ready_gap--;
          return 1'b0;
        end
        if (result_ready && readiness.range(0, 2) == 0) begin
          ready_gap = readiness.range(40, 200);
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic void query_accepted(logic [71:0] data);
    query_record_t record;
    record.tag = int'(data[71:60]);
    record.z = int'(data[59:40]);
    record.y = int'(data[39:20]);
    record.x = int'(data[19:0]);
    record.radius = model.radius;
    record.epoch = model.epoch;
    record.outside = model.query_outside(record.x, record.y, record.z, record.radius);
    record.accepted = $realtime;
    record.accepted_cycle = core_cycle;
    if (outstanding.exists(record.tag))
      fail($sformatf("bench reused tag %0d", record.tag));
    outstanding[record.tag] = record;
    model.counter_exact[COUNT_QUERY]++;
    if (record.outside)
      model.counter_exact[COUNT_OUTSIDE]++;
    queries_accepted++;
    last_handshake_cycle = core_cycle;
    if (measure_cost && !record.outside) begin
      int leaves;
      int points;
      model.search_cost(record.x, record.y, record.z, record.radius, leaves, points);
      cost_leaves += leaves;
      cost_points += points;
      cost_queries++;
    end
  endfunction

  function automatic void insert_accepted(logic [63:0] data);
    void'(model.accept_insert(int'(data[63:60]), int'(data[19:0]), int'(data[39:20]), int'(data[59:40]), $realtime));
    inserts_accepted++;
    last_handshake_cycle = core_cycle;
    if (record_inserts) begin
      if (insert_accept_cycle.size() == 0)
        insert_first_offer = insert_offer_cycle;
      insert_accept_cycle.push_back(core_cycle);
      if (core_cycle > insert_offer_cycle)
        insert_stalls++;
    end
  endfunction

  function automatic void beat_taken(logic [127:0] beat);
    if ($isunknown(beat))
      fail($sformatf("result beat with unknown bits: %h", beat));
    if (current_beats.size() > 0 && beat[127:116] != current_beats[0][127:116])
      fail($sformatf("beat of tag %0d inside the result of tag %0d", beat[127:116], current_beats[0][127:116]));
    current_beats.push_back(beat);
    last_handshake_cycle = core_cycle;
    if (beat[108]) begin
      result_complete();
      current_beats.delete();
    end else if (current_beats.size() >= 5) begin
      fail($sformatf("result of tag %0d runs past five beats", beat[127:116]));
    end
  endfunction

  function automatic void result_complete();
    int tag;
    string message;
    query_record_t query;
    tag = int'(current_beats[0][127:116]);
    if (!outstanding.exists(tag))
      fail($sformatf("result of tag %0d, which no outstanding query has", tag));
    query = outstanding[tag];
    message = model.check_result(query, current_beats, $realtime);
    if (message != "")
      fail($sformatf("query tag %0d at (%0d, %0d, %0d) radius %0d: %s", tag, query.x, query.y, query.z,
                     query.radius, message));
    model.counter_exact[COUNT_RESULT]++;
    last_latency = core_cycle - query.accepted_cycle;
    results_done++;
    phase_results[ready_phase]++;
    if (record_results)
      result_done_cycle.push_back(core_cycle);
    if (record_latency)
      latency_of[tag] = last_latency;
    outstanding.delete(tag);
    traffic.tag_busy.delete(tag);
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master

  ahb_request_t ahb_address_phase;
  ahb_request_t ahb_data_phase;
  bit ahb_data_active = 0;
  int ahb_data_waits = 0;
  bit ahb_data_core_reset = 0;
  bit ahb_data_core_waiting = 0;
  bit ahb_data_disturbed = 0;
  real core_fall_time = 0.0;
  real fabric_edge_time = 0.0;
  real ahb_longest_access = 0.0;
  bit ahb_data_slave_refused = 0;
  int ahb_data_fabric_edge = 0;
  real ahb_data_address_time = 0.0;
  bit ahb_previous_error_first = 0;
  bit fabric_checks_on = 0;
  int fabric_edges_in_reset = 0;
  int fabric_edges_since_rise = 100;
  bit ahb_done[int];
  bit ahb_error[int];
  logic [31:0] ahb_read_data[int];
  real ahb_address_time[int];
  bit ahb_waited_core_reset[int];
  real ahb_response_time[int];
  bit ahb_taken[int];
  int clears_accepted = 0;

  initial begin
    ahb_address_phase = oce_traffic::idle();
    ahb_data_phase = ahb_address_phase;
  end

  always @(posedge fabric_clk) begin
    fabric_edge_time = $realtime;
    if (!fabric_rst_n) begin
      fabric_edges_in_reset = fabric_edges_in_reset + 1;
      fabric_edges_since_rise = 0;
    end else begin
      fabric_edges_in_reset = 0;
      fabric_edges_since_rise = fabric_edges_since_rise + 1;
    end

    if (fabric_checks_on)
      check_ahb_outputs();
    ahb_previous_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;

    if (ahb_hready === 1'b1) begin
      if (ahb_data_active)
        ahb_data_done();

      // the address phase on the bus is taken at this edge
      ahb_data_phase = ahb_address_phase;
      ahb_data_active = 1;
      ahb_data_waits = 0;
      ahb_data_address_time = $realtime;
      ahb_data_core_reset = !core_rst_n;
      ahb_data_core_waiting = 0;
      ahb_data_disturbed = !core_rst_n || !fabric_rst_n || fabric_edges_since_rise <= 3;

      // refused from the first edge after fabric_rst_n falls to the third edge after it rises
      ahb_data_slave_refused = !fabric_rst_n || fabric_edges_since_rise <= 3;
      ahb_data_fabric_edge = fabric_rst_n ? fabric_edges_since_rise : -fabric_edges_in_reset;
      if (ahb_address_phase.id > 0) begin
        ahb_taken[ahb_address_phase.id] = 1;
        ahb_address_time[ahb_address_phase.id] = $realtime;
      end
      ahb_hwdata <= ahb_address_phase.write_data;

      if (traffic.ahb_queue.size() > 0)
        ahb_address_phase = traffic.ahb_queue.pop_front();
      else
        ahb_address_phase = oce_traffic::idle();
      ahb_hsel <= ahb_address_phase.select;
      ahb_htrans <= ahb_address_phase.trans;
      ahb_hwrite <= ahb_address_phase.write;
      ahb_haddr <= ahb_address_phase.address;
      ahb_hsize <= ahb_address_phase.size;
    end else begin
      ahb_data_waits++;
      if (fabric_checks_on && ahb_data_waits > 2000)
        fail($sformatf("AHB data phase of address %h waits for 2000 cycles", ahb_data_phase.address));
    end
  end

  function automatic bit ahb_is_transfer(ahb_request_t request);
    return request.select && (request.trans == TRANS_NONSEQ || request.trans == TRANS_SEQ);
  endfunction

  // a transfer in its wait states when the core's reset begins is still waiting for the core
  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    ahb_data_disturbed = 1;
    if (ahb_data_active && ahb_is_transfer(ahb_data_phase) && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0)
      ahb_data_core_waiting = 1;
  end

  always @(negedge fabric_rst_n)
    ahb_data_disturbed = 1;

  function automatic string access_name(bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  // where the address phase of the data phase in progress fell, for messages
  function automatic string refused_place();
    string place;
    place = "";
    if (ahb_data_slave_refused && ahb_data_fabric_edge <= 0)
      place = $sformatf(" at fabric edge %0d of the slave reset", -ahb_data_fabric_edge);
    else if (ahb_data_slave_refused)
      place = $sformatf(" at fabric edge %0d after the slave reset", ahb_data_fabric_edge);
    if (ahb_data_core_reset)
      place = {place, " with core_rst_n low"};
    return place;
  endfunction

  // outputs seen at this edge belong to the data phase in progress
  function automatic void check_ahb_outputs();
    bit transfer;
    bit waiting;
    transfer = ahb_data_active && ahb_is_transfer(ahb_data_phase);
    waiting = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0;
    if ($isunknown({ahb_hreadyout, ahb_hresp}))
      fail("unknown AHB response signals");
    if (ahb_previous_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
      fail("first ERROR cycle not followed by HRESP and HREADYOUT high");
    if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !ahb_previous_error_first)
      fail("ERROR response without its first cycle");
    if (ahb_data_active && !transfer && ahb_hreadyout !== 1'b1)
      fail($sformatf("wait state on an IDLE, BUSY or unselected transfer (htrans %0d, hsel %0d)", ahb_data_phase.trans,
                     ahb_data_phase.select));

    // a transfer refused by a reset has at most two wait states before its ERROR
    if (transfer && waiting && (ahb_data_slave_refused || ahb_data_core_reset) && ahb_data_waits >= 2)
      fail($sformatf("third wait state on a %s of %h whose address phase came%s; expected its ERROR response after at most two",
                     access_name(ahb_data_phase.write), ahb_data_phase.address, refused_place()));

    // a transfer still waiting at the third edge of a slave reset gets ERROR starting at that edge
    if (transfer && !ahb_data_slave_refused && !fabric_rst_n && fabric_edges_in_reset >= 4 && ahb_hresp !== 1'b1)
      fail($sformatf("ahb_hreadyout %b and ahb_hresp %b at fabric edge %0d of the slave reset for a %s of %h offered before it; expected its ERROR response from edge 3",
                     ahb_hreadyout, ahb_hresp, fabric_edges_in_reset, access_name(ahb_data_phase.write),
                     ahb_data_phase.address));
  endfunction

  function automatic void ahb_data_done();
    int id;
    bit error;
    id = ahb_data_phase.id;
    error = ahb_hresp === 1'b1;
    if (!ahb_is_transfer(ahb_data_phase)) begin
      if (fabric_checks_on && error)
        fail("ERROR response to an IDLE, BUSY or unselected transfer");
    end else begin
      if (ahb_data_core_reset && !error)
        fail($sformatf("OKAY (ahb_hrdata %h) to a %s of %h whose address phase came%s; expected ERROR", ahb_hrdata,
                       access_name(ahb_data_phase.write), ahb_data_phase.address, refused_place()));
      // The core may have answered before its reset acted, by the third core_clk edge after the pin, and
      // that answer still has to cross, which takes less than a whole undisturbed access.
      if (ahb_data_core_waiting && !error && $realtime > core_fall_time + 3.0 * core_period + ahb_longest_access)
        fail($sformatf("OKAY at %0.3f ns to a %s of %h (address phase at %0.3f ns) that waited for the core when core_rst_n fell at %0.3f ns, later than the core's last answer (%0.3f ns) plus the longest access (%0.3f ns)",
                       $realtime, access_name(ahb_data_phase.write), ahb_data_phase.address,
                       ahb_data_address_time, core_fall_time, core_fall_time + 3.0 * core_period, ahb_longest_access));
      if (!error && !ahb_data_disturbed && $realtime - ahb_data_address_time > ahb_longest_access)
        ahb_longest_access = $realtime - ahb_data_address_time;
      if (ahb_data_slave_refused && !error)
        fail($sformatf("OKAY (ahb_hrdata %h) to a %s of %h whose address phase came%s; expected ERROR", ahb_hrdata,
                       access_name(ahb_data_phase.write), ahb_data_phase.address, refused_place()));
      if (!error)
        register_effect(ahb_data_phase, ahb_hrdata, ahb_data_address_time);
    end
    if (id > 0) begin
      ahb_done[id] = 1;
      ahb_error[id] = error;
      ahb_waited_core_reset[id] = ahb_data_core_waiting;
      ahb_read_data[id] = ahb_hrdata;
      ahb_response_time[id] = $realtime;
      ahb_check(ahb_data_phase, error, ahb_hrdata);
    end
  endfunction

  function automatic void ahb_check(ahb_request_t request, bit error, logic [31:0] data);
    string access;
    access = $sformatf("%s of %h (hsize %0d)", access_name(request.write), request.address, request.size);
    case (request.check)
      CHECK_OKAY, CHECK_DATA, CHECK_RANGE: begin
        if (error)
          fail($sformatf("ERROR on a %s", access));
        if (!request.write && $isunknown(data))
          fail($sformatf("unknown bits %h on a %s", data, access));
        if (request.check == CHECK_DATA && data !== request.expected)
          fail($sformatf("%s returns %h, expected %h", access, data, request.expected));
        if (request.check == CHECK_RANGE && (longint'(data) < request.low || longint'(data) > request.high))
          fail($sformatf("%s returns %0d, expected %0d to %0d", access, data, request.low, request.high));
      end
      CHECK_ERROR: begin
        if (!error)
          fail($sformatf("OKAY on a %s, expected ERROR", access));
      end
      default: ;
    endcase
  endfunction

  // what an answered register access means for the model
  function automatic void register_effect(ahb_request_t request, logic [31:0] read_data, real address_time);
    if (request.write) begin
      case (request.address)
        REG_RADIUS: model.radius = int'(request.write_data[15:0]);
        REG_ORIGIN_X: model.shadow_x = int'(request.write_data[19:0]);
        REG_ORIGIN_Y: model.shadow_y = int'(request.write_data[19:0]);
        REG_ORIGIN_Z: model.shadow_z = int'(request.write_data[19:0]);
        REG_CONTROL: begin
          if (request.write_data[0]) begin
            if (query_ready !== 1'b0 || insert_ready !== 1'b0)
              fail("stream ready high when the write that starts a map clear is answered");
            model.start_clear();
            clears_accepted++;
          end
          if (request.write_data[1])
            model.clear_counters();
        end
        default: ;
      endcase
    end else if (request.address == REG_STATUS) begin
      if ($isunknown(read_data))
        fail("STATUS reads unknown bits");
      if (read_data[31:15] != 0 || read_data[7:3] != 0)
        fail($sformatf("STATUS reads %h with unused bits set", read_data));
      if (read_data[1] == 0 && read_data[14:8] != 0)
        fail($sformatf("STATUS reads %h: queue entries with INSERT_BUSY at 0", read_data));
      if (read_data[1] == 0)
        model.mark_known(address_time, $realtime);
    end
  endfunction

  // transfers are queued and checked as they are answered; ahb_settle waits for them

  // transfers complete in order, so the last one issued is the last to finish
  task automatic ahb_settle();
    int last;
    last = traffic.ahb_next_id - 1;
    while (last > 0 && !ahb_done.exists(last))
      @(posedge fabric_clk);
  endtask

  task automatic ahb_wait(int id);
    while (!ahb_done.exists(id))
      @(posedge fabric_clk);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = traffic.ahb_issue_checked(1, TRANS_NONSEQ, 0, address, 3'd2, '0, CHECK_OKAY, '0, 0, 0);
    ahb_wait(id);
    data = ahb_read_data[id];
  endtask

  // ------------------------------------------------------------------
  // resets and common sequences

  task automatic core_reset(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
    core_released();
  endtask

  // A reset pin that moves on a fabric_clk edge could be seen at that edge by the bench and not by the
  // synchronizer, which would shift every edge count of the reset checks by one.
  task automatic off_fabric_edge();
    if ($realtime - fabric_edge_time < 0.1 || $realtime - fabric_edge_time > FABRIC_PERIOD_NS - 0.1)
      #0.2;
  endtask

  task automatic fabric_reset(real length_ns);
    fabric_rst_n = 0;
    #(length_ns);
    fabric_rst_n = 1;
  endtask

  task automatic both_resets(real length_ns);
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
    fabric_rst_n = 1;
    core_released();
  endtask

  // the core and its registers start afresh; queries not yet offered stay queued
  function automatic void core_released();
    model.reset_all();
    outstanding.delete();
    current_beats.delete();
    traffic.tag_busy.delete();
    foreach (traffic.query_pending[i])
      traffic.tag_busy[int'(traffic.query_pending[i][71:60])] = 1;
    result_hold = 0;
  endfunction

  task automatic start_up(real length_ns);
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
    fabric_rst_n = 1;
    core_released();
    core_checks_on = 1;
    fabric_checks_on = 1;
    wait_ports_open();
  endtask

  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (!(query_ready === 1'b1 && insert_ready === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000)
        fail("query_ready and insert_ready stay low for 5000 cycles");
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 2000)
        fail("CLEARING stays set");
    end while (status[0]);
  endtask

  task automatic map_clear(int x, int y, int z);
    traffic.reg_write(REG_ORIGIN_X, x);
    traffic.reg_write(REG_ORIGIN_Y, y);
    traffic.reg_write(REG_ORIGIN_Z, z);
    traffic.reg_write(REG_CONTROL, 32'h1);
    wait_clear_done();
    wait_ports_open();
    traffic.expect_read(REG_ACTIVE_X, x);
    traffic.expect_read(REG_ACTIVE_Y, y);
    traffic.expect_read(REG_ACTIVE_Z, z);
    ahb_settle();
  endtask

  task automatic drain_streams(int limit);
    int waited;
    waited = 0;
    while (traffic.query_pending.size() > 0 || traffic.insert_pending.size() > 0 || outstanding.size() > 0 ||
           current_beats.size() > 0 || query_valid || insert_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("traffic does not drain: %0d queries and %0d inserts waiting, %0d results outstanding",
                       traffic.query_pending.size(), traffic.insert_pending.size(), outstanding.size()));
    end
  endtask

  // every accepted insert complete and every result delivered
  task automatic quiesce();
    logic [31:0] status;
    int polls;
    drain_streams(400000);
    polls = 0;
    reg_read(REG_STATUS, status);
    if (status[2])
      fail($sformatf("STATUS.QUERY_BUSY set after every result was delivered (%h)", status));
    while (status[1] || status[0]) begin
      wait_cycles(20);
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 20000)
        fail($sformatf("STATUS stays at %h", status));
    end
    if (!model.all_known())
      fail("bench: inserts still unknown after INSERT_BUSY read 0");
  endtask

  // counters and free blocks as the model has them, read at a quiet moment
  task automatic check_counters();
    ahb_settle();
    for (int i = 0; i < 8; i++)
      traffic.expect_range(REG_QUERY_COUNT + 12'(4 * i), model.counter_exact[i], model.counter_exact[i] + model.counter_slack[i]);
    traffic.expect_read(REG_FREE_BLOCKS, {16'h0, model.free_leaves[7:0], model.free_nodes[7:0]});
    ahb_settle();
  endtask

  task automatic set_radius(int radius);
    traffic.reg_write(REG_RADIUS, radius);
    traffic.expect_read(REG_RADIUS, radius);
    ahb_settle();
  endtask

  task automatic read_walkers(output int walkers);
    logic [31:0] value;
    reg_read(REG_PARAMS, value);
    walkers = int'(value[3:0]);
    if (walkers < 4 || walkers > 8)
      fail($sformatf("PARAMS.WALKERS is %0d", walkers));
  endtask

  // ------------------------------------------------------------------
  // background traffic

  bit traffic_on = 0;
  int traffic_low[3];
  int traffic_high[3];
  int traffic_insert_gap = 16;
  int traffic_query_depth = 4;
  bit poll_on = 0;
  int poll_gap = 30;

  initial begin
    longint next_insert;
    next_insert = 0;
    forever begin
      @(posedge core_clk);
      if (traffic_on && core_rst_n) begin
        while (traffic.query_pending.size() < traffic_query_depth)
          traffic.send_query(stimulus.range(traffic_low[0], traffic_high[0]), stimulus.range(traffic_low[1], traffic_high[1]),
                     stimulus.range(traffic_low[2], traffic_high[2]));
        if (core_cycle >= next_insert && traffic.insert_pending.size() < 2) begin
          traffic.send_insert(stimulus.range(traffic_low[0], traffic_high[0]), stimulus.range(traffic_low[1], traffic_high[1]),
                      stimulus.range(traffic_low[2], traffic_high[2]));
          next_insert = core_cycle + traffic_insert_gap;
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge fabric_clk);
      if (poll_on) begin
        ahb_wait(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_STATUS, 3'd2, '0));
        repeat (polling.range(1, poll_gap)) @(posedge fabric_clk);
      end
    end
  end

  function automatic void set_traffic_box(int x, int y, int z, int size_x, int size_y, int size_z);
    traffic_low[0] = x;
    traffic_low[1] = y;
    traffic_low[2] = z;
    traffic_high[0] = x + size_x - 1;
    traffic_high[1] = y + size_y - 1;
    traffic_high[2] = z + size_z - 1;
  endfunction

  // points on a few planes inside the traffic box
  task automatic preload_box(int count);
    for (int i = 0; i < count; i++) begin
      int point[3];
      int flat;
      flat = stimulus.range(0, 2);
      for (int axis = 0; axis < 3; axis++)
        point[axis] = stimulus.range(traffic_low[axis], traffic_high[axis]);
      point[flat] = traffic_low[flat] + (traffic_high[flat] - traffic_low[flat]) * stimulus.range(1, 3) / 4;
      traffic.send_insert(point[0], point[1], point[2]);
    end
  endtask

  // ------------------------------------------------------------------
  // tests

  // sustained lidar workload: queries saturate, one insert offered every 32 cycles
  task automatic test_workload();
    oce_scene scene;
    int walkers;
    int origin[3];
    int kept[int];
    int map_points;
    int query_total;
    int sent;
    int inserted;
    longint next_offer;
    int first;
    int last;
    real walker_cycles;
    real interval;
    start_up(50.0);
    read_walkers(walkers);
    origin[0] = 200000;
    origin[1] = 300000;
    origin[2] = 100000;
    map_clear(origin[0], origin[1], origin[2]);

    // the map sweeps, offering only the points that a full leaf would not drop
    scene = new(seed);
    scene.map_sweeps();
    map_points = scene.point_x.size();
    for (int i = 0; i < map_points; i++) begin
      int leaf;
      leaf = node_key(8, scene.point_x[i], scene.point_y[i], scene.point_z[i]);
      if (!kept.exists(leaf))
        kept[leaf] = 0;
      if (kept[leaf] < LEAF_POINTS) begin
        kept[leaf]++;
        traffic.send_insert(scene.point_x[i] + origin[0], scene.point_y[i] + origin[1], scene.point_z[i] + origin[2]);
      end
    end
    poll_on = 1;
    quiesce();
    check_counters();
    $display("workload map: %0d of %0d sweep points stored, %0d leaf blocks and %0d node blocks",
             model.counter_exact[COUNT_POINTS], map_points, LEAF_BLOCKS - model.free_leaves, NODE_BLOCKS - model.free_nodes);

    // the query sweep; its points are also inserted, last first, one every 32 cycles
    scene.query_sweep();
    query_total = scene.point_x.size() - map_points;
    void'($value$plusargs("queries=%d", query_total));
    if (query_total < 100)
      fail("bench: workload query sweep too small");
    ready_mode = 1;
    ready_percent = 94;
    measure_cost = 1;
    record_results = 1;
    record_inserts = 1;
    result_done_cycle.delete();
    insert_accept_cycle.delete();
    insert_stalls = 0;
    sent = 0;
    inserted = 0;
    next_offer = core_cycle + 1;
    while (sent < query_total) begin
      @(posedge core_clk);
      while (traffic.query_pending.size() < 8 && sent < query_total) begin
        int index;
        index = map_points + sent % (scene.point_x.size() - map_points);
        traffic.send_query(scene.point_x[index] + origin[0], scene.point_y[index] + origin[1],
                           scene.point_z[index] + origin[2]);
        sent++;
      end
      if (core_cycle + 1 >= next_offer) begin
        int index;
        index = scene.point_x.size() - 1 - inserted % (scene.point_x.size() - map_points);
        traffic.send_insert_at(0, scene.point_x[index] + origin[0], scene.point_y[index] + origin[1],
                               scene.point_z[index] + origin[2], next_offer);
        inserted++;
        next_offer += 32;
      end
    end
    drain_streams(400000);
    measure_cost = 0;
    record_results = 0;
    record_inserts = 0;
    quiesce();
    poll_on = 0;
    check_counters();

    // throughput over the middle of the run, away from the start and the drain
    first = result_done_cycle.size() / 10;
    last = result_done_cycle.size() * 9 / 10;
    walker_cycles = real'(result_done_cycle[last] - result_done_cycle[first]) * real'(walkers) / real'(last - first);
    interval = real'(insert_accept_cycle[insert_accept_cycle.size() - 1] - insert_accept_cycle[0]) /
               real'(insert_accept_cycle.size() - 1);
    $display("workload: %0d queries, %0d inserts (%0d waited for insert_ready), %0d walkers", results_done,
             insert_accept_cycle.size(), insert_stalls, walkers);
    $display("FIGURE walker_cycles_per_query %0.2f", walker_cycles);
    $display("FIGURE insert_interval_cycles %0.2f", interval);
    $display("FIGURE leaves_per_query %0.2f", real'(cost_leaves) / real'(cost_queries));
    $display("FIGURE points_per_query %0.2f", real'(cost_points) / real'(cost_queries));
  endtask

  // uncontended query answered from its own leaf
  task automatic test_latency();
    int centre[3];
    longint worst;
    int leaves;
    int points;
    start_up(50.0);
    centre[0] = 40 * 1024 + 512;
    centre[1] = 80 * 1024 + 512;
    centre[2] = 120 * 1024 + 512;
    for (int i = 0; i < 8; i++)
      traffic.send_insert(centre[0] + stimulus.range(-30, 30), centre[1] + stimulus.range(-30, 30), centre[2] + stimulus.range(-30, 30));
    for (int i = 0; i < 6; i++)
      traffic.send_insert(centre[0] + 1024 + stimulus.range(100, 400), centre[1] + stimulus.range(-400, 400), centre[2]);
    for (int i = 0; i < 6; i++)
      traffic.send_insert(stimulus.range(0, 262143), stimulus.range(0, 262143), stimulus.range(0, 262143));
    quiesce();
    worst = 0;
    for (int i = 0; i < 6; i++) begin
      int q[3];
      for (int axis = 0; axis < 3; axis++)
        q[axis] = centre[axis] + stimulus.range(-20, 20);
      model.search_cost(q[0], q[1], q[2], model.radius, leaves, points);
      if (leaves != 1)
        fail($sformatf("bench: latency query scans %0d leaves", leaves));
      wait_cycles(200);
      traffic.send_query(q[0], q[1], q[2]);
      drain_streams(2000);
      if (last_latency > LATENCY_BOUND)
        fail($sformatf("query at (%0d, %0d, %0d) needing only its own leaf took %0d cycles, more than %0d", q[0], q[1],
                       q[2], last_latency, LATENCY_BOUND));
      if (last_latency > worst)
        worst = last_latency;
    end
    check_counters();
    $display("FIGURE query_latency_cycles %0d", worst);
    test_pruned_octants();
    test_plane_probes();
    test_level_planes();
    test_shared_walker();
  endtask

  // one query alone on an idle map, held to the interface document's latency bound
  task automatic lone_query(int x, int y, int z);
    int leaves;
    int points;
    model.search_cost(x, y, z, model.radius, leaves, points);
    if (leaves != 1)
      fail($sformatf("bench: lone query at (%0d, %0d, %0d) scans %0d leaves", x, y, z, leaves));
    wait_cycles(40);
    traffic.send_query(x, y, z);
    drain_streams(2000);
    if (last_latency > LATENCY_BOUND)
      fail($sformatf("query at (%0d, %0d, %0d) needing only its own leaf took %0d cycles, more than %0d", x, y, z,
                     last_latency, LATENCY_BOUND));
  endtask

  // a full leaf whose three face neighbours in its level-7 node are occupied but pruned
  task automatic test_pruned_octants();
    int walkers;
    int q[3];
    int near[8][3];
    read_walkers(walkers);
    map_clear(0, 0, 0);

    // the query is 600 mm from the three upper faces of its leaf, the fifth nearest 400 mm away
    q = '{10 * 2048 + 424, 20 * 2048 + 424, 30 * 2048 + 424};
    near = '{'{100, 0, 0}, '{0, -150, 0}, '{0, 0, 200}, '{-250, 0, 0}, '{0, 400, 0}, '{0, 0, -420},
             '{-400, -200, 0}, '{150, 150, -400}};
    foreach (near[i])
      traffic.send_insert(q[0] + near[i][0], q[1] + near[i][1], q[2] + near[i][2]);
    for (int axis = 0; axis < 3; axis++) begin
      for (int i = 0; i < 8; i++) begin
        int p[3];
        p = '{q[0] + 20 * i - 70, q[1] + 15 * i - 50, q[2] + 10 * i - 40};
        p[axis] = q[axis] + 610 + 10 * i;
        traffic.send_insert(p[0], p[1], p[2]);
      end
    end

    // another root octant holds a point beyond the radius, so that the root has octants left to prune
    traffic.send_insert(250000, 250000, 250000);
    quiesce();
    check_counters();

    // two rounds of lone queries, then enough at once for both contexts of every walker
    for (int i = 0; i < 2 * walkers; i++)
      lone_query(q[0] + i % 3, q[1] - i % 2, q[2]);
    for (int i = 0; i < 2 * walkers; i++)
      traffic.send_query(q[0] - i, q[1] + i, q[2]);
    drain_streams(4000);
    for (int i = 0; i < 2 * walkers; i++)
      lone_query(q[0], q[1], q[2] + i);
    check_counters();
  endtask

  // one point straight across a leaf face or the window's mid-plane, at exactly the radius
  function automatic void probe_place(int k, int axis, int plane, int distance, output int p[3]);
    if (plane == 0) begin
      int n;
      n = 3 * k + axis;
      p = '{16384 + 2048 * (n % 8) + 512, 32768 + 2048 * (n / 8) + 512, 49152 + 512};
      p[axis] = p[axis] + 512 - distance;
    end else begin
      p = '{131072 + 2048 * (1 + k) + 512, 131072 + 2048 * (1 + k) + 512, 131072 + 2048 * (1 + axis) + 512};
      p[axis] = 131072 - distance;
    end
  endfunction

  task automatic test_plane_probes();
    int walkers;
    int distances[5];
    read_walkers(walkers);
    map_clear(0, 0, 0);
    distances = '{4, 6, 9, 300, 1000};
    foreach (distances[k])
      for (int axis = 0; axis < 3; axis++)
        for (int plane = 0; plane < 2; plane++) begin
          int p[3];
          probe_place(k, axis, plane, 0, p);
          traffic.send_insert(p[0], p[1], p[2]);
        end
    quiesce();
    check_counters();
    if (model.counter_exact[COUNT_DROP_SPACE] != 0)
      fail("bench: plane probe points dropped");

    // each probe WALKERS times alone, then twice WALKERS at once
    foreach (distances[k]) begin
      set_radius(distances[k]);
      for (int axis = 0; axis < 3; axis++)
        for (int plane = 0; plane < 2; plane++) begin
          int q[3];
          probe_place(k, axis, plane, distances[k], q);
          for (int i = 0; i < walkers; i++) begin
            wait_cycles(20);
            traffic.send_query(q[0], q[1], q[2]);
            drain_streams(2000);
          end
          for (int i = 0; i < 2 * walkers; i++)
            traffic.send_query(q[0], q[1], q[2]);
          drain_streams(4000);
        end
    end
    set_radius(65535);
    check_counters();
  endtask

  // The five nearest points lie just across the mid-plane of a node at level L, and the query's own
  // leaf holds one farther point, so the search must come back to that node after its first descent.
  function automatic void level_plane_place(int level, output int axis, output int plane, output int q[3]);
    int other;
    axis = level % 3;
    plane = (2 * ((5 * level) % (1 << level)) + 1) << (17 - level);
    other = 20000 + 30000 * level;
    q = '{other, other, other};
    q[axis] = (level % 2 == 0) ? plane - 1 : plane;
  endfunction

  task automatic test_level_planes();
    int walkers;
    read_walkers(walkers);
    map_clear(0, 0, 0);
    for (int level = 0; level < 8; level++) begin
      int axis;
      int plane;
      int q[3];
      int side;
      level_plane_place(level, axis, plane, q);
      side = (level % 2 == 0) ? 1 : -1;
      begin
        int p[3];
        p = q;
        p[axis] = q[axis] - 999 * side;
        traffic.send_insert(p[0], p[1], p[2]);
      end
      for (int i = 0; i < 5; i++) begin
        int p[3];
        p = q;
        p[axis] = q[axis] + (2 + i) * side;
        traffic.send_insert(p[0], p[1], p[2]);
      end
    end
    quiesce();
    check_counters();
    if (model.counter_exact[COUNT_DROP_SPACE] != 0)
      fail("bench: level plane points dropped");

    // each level WALKERS times alone, then twice WALKERS at once, so that every context backtracks there
    for (int level = 0; level < 8; level++) begin
      int axis;
      int plane;
      int q[3];
      level_plane_place(level, axis, plane, q);
      for (int i = 0; i < walkers; i++) begin
        wait_cycles(20);
        traffic.send_query(q[0], q[1], q[2]);
        drain_streams(2000);
      end
      for (int i = 0; i < 2 * walkers; i++)
        traffic.send_query(q[0], q[1], q[2]);
      drain_streams(4000);
    end
    check_counters();
  endtask

  // A leaf's bank is given by bit 10 of its x and y window offsets
  function automatic void shared_leaf_centre(int index, int bank, output int centre[3]);
    centre[0] = (24 + 16 * index + (bank & 1)) * 1024 + 512;
    centre[1] = (40 + 16 * index + (bank >> 1)) * 1024 + 512;
    centre[2] = (56 + 16 * index) * 1024 + 512;
  endfunction

  // Two queries in one walker. WALKERS busy queries each scan four full leaves of bank 0. Then WALKERS more take
  // the walkers' other contexts: three of them need only their own one-point leaves, one in each other bank, and
  // are held to the interface document's bound against their latency alone. The rest are busy queries again.
  task automatic test_shared_walker();
    int walkers;
    int busy[3];
    int lone[3][3];
    int tags[3];
    longint alone[3];
    longint worst;
    int leaves;
    int points;
    read_walkers(walkers);
    map_clear(0, 0, 0);
    set_radius(2500);

    // the busy query sits in an empty leaf of bank 3, its neighbours in the far corners of four leaves of bank 0
    shared_leaf_centre(0, 3, busy);
    for (int leaf = 0; leaf < 4; leaf++)
      for (int i = 0; i < 8; i++) begin
        int p[3];
        p[0] = busy[0] - 512 + ((leaf & 1) ? 1535 - stimulus.range(0, 40) : -1024 + stimulus.range(0, 40));
        p[1] = busy[1] - 512 + ((leaf & 2) ? 1535 - stimulus.range(0, 40) : -1024 + stimulus.range(0, 40));
        p[2] = busy[2] + stimulus.range(-40, 40);
        traffic.send_insert(p[0], p[1], p[2]);
      end
    for (int v = 0; v < 3; v++) begin
      int centre[3];
      shared_leaf_centre(v + 1, v + 1, centre);
      traffic.send_insert(centre[0], centre[1], centre[2]);
      for (int axis = 0; axis < 3; axis++)
        lone[v][axis] = centre[axis] + stimulus.range(-20, 20);
    end
    quiesce();
    check_counters();
    model.search_cost(busy[0], busy[1], busy[2], model.radius, leaves, points);
    if (leaves != 4)
      fail($sformatf("bench: busy query scans %0d leaves", leaves));
    for (int v = 0; v < 3; v++) begin
      lone_query(lone[v][0], lone[v][1], lone[v][2]);
      alone[v] = last_latency;
    end

    // Each round starts with one query alone, which moves the round-robin walker choice on by one, so
    // that every walker takes a lone query in its second context at every delay. The delay lets every
    // busy query reach its walker before the lone ones are offered.
    worst = 0;
    for (int round = 0; round < 4 * walkers; round++) begin
      int delay;
      delay = walkers + 4 + 4 * (round / walkers);
      wait_cycles(40);
      traffic.send_query(busy[0], busy[1], busy[2]);
      drain_streams(2000);
      wait_cycles(40);
      record_latency = 1;
      latency_of.delete();
      for (int i = 0; i < walkers; i++)
        traffic.send_query(busy[0] + i, busy[1] - i, busy[2]);
      wait_cycles(delay);
      for (int v = 0; v < walkers; v++) begin
        if (v < 3) begin
          traffic.send_query(lone[v][0], lone[v][1], lone[v][2]);
          tags[v] = int'(traffic.query_pending[traffic.query_pending.size() - 1][71:60]);
        end else begin
          traffic.send_query(busy[0] - v, busy[1] + v, busy[2]);
        end
      end
      drain_streams(4000);
      record_latency = 0;
      for (int v = 0; v < 3; v++) begin
        if (latency_of[tags[v]] - alone[v] > SHARED_EXTRA)
          fail($sformatf("query at (%0d, %0d, %0d) sharing its walker took %0d cycles, %0d alone, more than %0d extra",
                         lone[v][0], lone[v][1], lone[v][2], latency_of[tags[v]], alone[v], SHARED_EXTRA));
        if (latency_of[tags[v]] - alone[v] > worst)
          worst = latency_of[tags[v]] - alone[v];
      end
    end
    set_radius(65535);
    check_counters();
    $display("shared walker: at most %0d cycles over the latency alone", worst);
  endtask

  // result_ready random, in one-cycle pulses and in long stalls
  task automatic test_backpressure();
    string names[5];
    names = '{"random 50%", "one-cycle pulses", "long stalls", "random 10%", "pulses while draining"};
    start_up(50.0);
    set_traffic_box(100000, 120000, 140000, 6000, 6000, 3000);
    preload_box(300);
    quiesce();
    traffic_insert_gap = 24;
    traffic_query_depth = 6;
    poll_on = 1;
    traffic_on = 1;
    ready_mode = 1;
    ready_percent = 50;
    ready_phase = 1;
    wait_cycles(2500);
    ready_mode = 2;
    ready_phase = 2;
    wait_cycles(2500);
    ready_mode = 3;
    ready_phase = 3;
    wait_cycles(4000);
    ready_mode = 1;
    ready_percent = 10;
    ready_phase = 4;
    wait_cycles(2000);
    traffic_on = 0;
    ready_mode = 2;
    ready_phase = 5;
    quiesce();
    poll_on = 0;
    ready_mode = 0;
    ready_phase = 0;
    check_counters();

    // enough results under each ready pattern, and none left behind
    for (int phase = 1; phase <= 5; phase++)
      $display("backpressure: %0d results with result_ready in %s", phase_results[phase], names[phase - 1]);
    if (results_done != queries_accepted || outstanding.size() != 0)
      fail($sformatf("%0d queries accepted but %0d results delivered", queries_accepted, results_done));
    for (int phase = 1; phase <= 4; phase++)
      if (phase_results[phase] < BACKPRESSURE_RESULTS)
        fail($sformatf("bench: only %0d results with result_ready in %s, fewer than %0d", phase_results[phase],
                       names[phase - 1], BACKPRESSURE_RESULTS));
  endtask

  // full leaf, exhausted free lists, full insert queue
  task automatic test_capacity();
    int base[3];
    int accepted_before;
    int waited;
    logic [31:0] status;
    start_up(50.0);

    // ninth point of a leaf
    for (int i = 0; i < 9; i++)
      traffic.send_insert(10240 + 100 * i, 10300 + 7 * i, 10400 + 3 * i);
    quiesce();
    check_counters();
    if (model.counter_exact[COUNT_DROP_FULL] != 1)
      fail("bench: full-leaf case did not drop");
    traffic.send_query(10640, 10330, 10410);
    traffic.send_query(10240, 10300, 10400);
    quiesce();

    // leaf blocks run out: one point in each of 128 level-7 nodes, then more
    map_clear(0, 0, 0);
    base[0] = 65536;
    base[1] = 131072;
    base[2] = 196608;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 4; j++)
        for (int k = 0; k < 4; k++)
          traffic.send_insert(base[0] + 2048 * i + 100, base[1] + 2048 * j + 200, base[2] + 2048 * k + 300);
    traffic.send_insert(base[0] + 2048 * 8 + 100, base[1] + 200, base[2] + 300);
    traffic.send_insert(base[0] + 1024 + 100, base[1] + 200, base[2] + 300);
    traffic.send_insert(base[0] + 100, base[1] + 1024 + 200, base[2] + 300);
    traffic.send_insert(200000, 10000, 10000);
    quiesce();
    check_counters();
    if (model.free_leaves != 0 || model.counter_exact[COUNT_DROP_SPACE] != 2)
      fail("bench: leaf exhaustion case missed");
    traffic.send_query(base[0] + 1024 + 100, base[1] + 200, base[2] + 300);
    traffic.send_query(base[0] + 2048 * 8 + 100, base[1] + 200, base[2] + 300);
    quiesce();

    // node blocks run out: scattered points, then points close to stored ones
    map_clear(0, 0, 0);
    for (int i = 0; i < 40; i++)
      traffic.send_insert(stimulus.range(0, 262143), stimulus.range(0, 262143), stimulus.range(0, 262143));
    quiesce();
    for (int i = 0; i < 40; i++) begin
      insert_record_t stored;
      int spread;
      stored = model.inserts[model.inserts.size() - 1 - stimulus.range(0, 39)];
      spread = 1 << stimulus.range(9, 16);
      traffic.send_insert((stored.x + stimulus.range(-spread, spread)) & 32'h3FFFF, (stored.y + stimulus.range(-spread, spread)) & 32'h3FFFF,
                  (stored.z + stimulus.range(-spread, spread)) & 32'h3FFFF);
    end
    quiesce();
    check_counters();
    $display("capacity: %0d points, %0d dropped for space, %0d node blocks free", model.counter_exact[COUNT_POINTS],
             model.counter_exact[COUNT_DROP_SPACE], model.free_nodes);
    if (model.free_nodes >= 6 || model.counter_exact[COUNT_DROP_SPACE] == 0)
      fail("bench: node exhaustion case missed");
    for (int i = 0; i < 30; i++) begin
      insert_record_t stored;
      stored = model.inserts[model.inserts.size() - 1 - stimulus.range(0, 79)];
      traffic.send_query(stored.x + stimulus.range(-50, 50), stored.y, stored.z);
    end
    quiesce();

    // insert queue fills: insert_ready falls only with 64 entries waiting
    map_clear(0, 0, 0);
    accepted_before = inserts_accepted;
    set_traffic_box(30000, 40000, 50000, 4000, 4000, 4000);
    preload_box(240);
    waited = 0;
    while (!(insert_valid && insert_ready === 1'b0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        fail("insert_ready never falls with inserts offered every cycle");
    end
    if (inserts_accepted - accepted_before < 64)
      fail($sformatf("insert_ready fell after only %0d inserts", inserts_accepted - accepted_before));
    reg_read(REG_STATUS, status);
    if (!status[1] || status[14:8] > 64 || status[14:8] < 48)
      fail($sformatf("STATUS reads %h with the insert queue full", status));
    quiesce();
    check_counters();
    for (int i = 0; i < 60; i++) begin
      insert_record_t stored;
      stored = model.inserts[model.inserts.size() - 1 - stimulus.range(0, 239)];
      traffic.send_query(stored.x, stored.y, stored.z);
    end
    quiesce();
    check_counters();
    test_review();
    test_insert_rate();
  endtask

  // An insert dropped for its op or window in the cycle after a stored one must not keep queue space.
  // After two such pairs, 60 inserts offered back to back into the empty queue are taken in 60 cycles,
  // and again after a map clear. Both kinds of drop are tried, each after a core reset.
  task automatic test_insert_rate();
    string failures;
    failures = "";
    for (int variant = 0; variant < 2; variant++) begin
      string pair_name;
      pair_name = variant == 0 ? "of op 1" : "outside the window";
      core_reset(RESET_MINIMUM_NS);
      wait_ports_open();
      for (int pair = 0; pair < 2; pair++) begin
        insert_pair(variant, pair);
        wait_cycles(40);
      end
      quiesce();
      insert_burst($sformatf("after two pairs with an insert %s", pair_name), failures);
      quiesce();
      map_clear(0, 0, 0);
      insert_burst($sformatf("after two pairs with an insert %s and a map clear", pair_name), failures);
      quiesce();
      check_counters();
    end
    if (failures != "")
      fail({"60 inserts offered back to back into an empty insert queue, expected to take 60 cycles, took", failures});
  endtask

  // a stored insert and, in the next cycle, one dropped for its op (variant 0) or its window
  task automatic insert_pair(int variant, int pair);
    int point[3];
    int accepted;
    int waited;
    point = '{30000 + 5000 * pair, 40000, 50000};
    accepted = inserts_accepted;
    record_inserts = 1;
    insert_accept_cycle.delete();
    traffic.send_insert(point[0], point[1], point[2]);
    if (variant == 0)
      traffic.send_insert_at(1, point[0] + 10, point[1], point[2], 0);
    else
      traffic.send_insert(point[0] + 262144, point[1], point[2]);
    waited = 0;
    while (inserts_accepted < accepted + 2) begin
      @(posedge core_clk);
      waited++;
      if (waited > 1000)
        fail("two inserts offered to an empty queue not taken in 1000 cycles");
    end
    record_inserts = 0;
    if (insert_accept_cycle[1] != insert_accept_cycle[0] + 1)
      fail($sformatf("bench: the inserts of a pair were taken in cycles %0d and %0d, not one after the other",
                     insert_accept_cycle[0], insert_accept_cycle[1]));
  endtask

  // 60 points in the eight leaves of one level-7 node, none of them full
  task automatic insert_burst(string label, inout string failures);
    int base[3];
    int accepted;
    int waited;
    longint cycles;
    base = '{36 * 2048, 38 * 2048, 40 * 2048};
    accepted = inserts_accepted;
    record_inserts = 1;
    insert_accept_cycle.delete();
    for (int i = 0; i < 60; i++) begin
      int leaf;
      leaf = i % 8;
      traffic.send_insert(base[0] + 1024 * (leaf & 1) + 100 + 100 * (i / 8), base[1] + 1024 * ((leaf >> 1) & 1) + 200 +
                          90 * (i / 8), base[2] + 1024 * (leaf >> 2) + 300 + 80 * (i / 8));
    end
    waited = 0;
    while (inserts_accepted < accepted + 60) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000)
        fail($sformatf("60 inserts offered back to back %s: only %0d taken in 5000 cycles", label,
                       inserts_accepted - accepted));
    end
    record_inserts = 0;
    cycles = insert_accept_cycle[59] - insert_first_offer + 1;
    $display("insert rate: 60 inserts offered back to back %s taken in %0d cycles", label, cycles);
    if (cycles != 60 && failures.len() > 0)
      failures = {failures, ";"};
    if (cycles != 60)
      failures = {failures, $sformatf(" %0d cycles %s", cycles, label)};
  endtask

  // window faces, radius limits, partial and empty results, saturated distances
  task automatic test_faces();
    int origin[3];
    int mid;
    int q[3];
    start_up(50.0);
    origin[0] = 500000;
    origin[1] = 400000;
    origin[2] = 300000;
    mid = 131072;
    map_clear(origin[0], origin[1], origin[2]);

    // one millimetre inside and outside each face
    for (int axis = 0; axis < 3; axis++) begin
      int offsets[4];
      offsets = '{-1, 0, 262143, 262144};
      foreach (offsets[i]) begin
        int p[3];
        p = '{mid + 5000 * axis, mid + 3000 * axis, mid + 1000 * axis};
        p[axis] = offsets[i];
        traffic.send_insert(p[0] + origin[0], p[1] + origin[1], p[2] + origin[2]);
      end
    end
    traffic.send_insert(0, 0, 0);
    traffic.send_insert(1048575, 1048575, 1048575);
    traffic.send_insert_at(1, mid + origin[0], mid + origin[1], mid + origin[2], 0);
    traffic.send_insert_at(15, mid + origin[0], mid + origin[1], mid + origin[2], 0);
    traffic.send_insert_at(3, 0, 0, 0, 0);

    // a cluster for the radius cases, one for saturated distances, one 70 m from its query
    q = '{50000 + origin[0], 60000 + origin[1], 70000 + origin[2]};
    traffic.send_insert(q[0] + 1000, q[1], q[2]);
    traffic.send_insert(q[0], q[1] - 1001, q[2]);
    traffic.send_insert(q[0] + 600, q[1] + 800, q[2]);
    traffic.send_insert(q[0] + 600, q[1] + 800, q[2] + 1);
    traffic.send_insert(q[0], q[1], q[2] - 999);
    traffic.send_insert(q[0] + 577, q[1] + 577, q[2] + 578);
    traffic.send_insert(q[0] + 3, q[1] + 4, q[2]);
    traffic.send_insert(q[0] + 1, q[1] + 5, q[2]);
    traffic.send_insert(150000 + origin[0] + 65535, 150000 + origin[1], 150000 + origin[2]);
    traffic.send_insert(150000 + origin[0], 150000 + origin[1] + 65536, 150000 + origin[2]);
    traffic.send_insert(150000 + origin[0] + 37836, 150000 + origin[1] + 37836, 150000 + origin[2] + 37836);
    traffic.send_insert(150000 + origin[0] - 37837, 150000 + origin[1] - 37837, 150000 + origin[2] - 37837);
    traffic.send_insert(150000 + origin[0] + 40000, 150000 + origin[1] + 40000, 150000 + origin[2] - 40000);
    traffic.send_insert(150000 + origin[0] - 70000, 150000 + origin[1], 150000 + origin[2]);
    traffic.send_insert(150000 + origin[0], 150000 + origin[1], 150000 + origin[2] - 70000);
    for (int i = 0; i < 5; i++)
      traffic.send_insert(180000 + origin[0] + 10 * i, 40000 + origin[1] + 70000 + 5 * i, 200000 + origin[2]);
    quiesce();
    check_counters();
    if (model.counter_exact[COUNT_DROP_WINDOW] != 8 || model.counter_exact[COUNT_DROP_OP] != 3)
      fail("bench: window case counts are off");

    // queries at the faces with the reset radius
    for (int axis = 0; axis < 3; axis++) begin
      int offsets[4];
      offsets = '{-1, 0, 262143, 262144};
      foreach (offsets[i]) begin
        int p[3];
        p = '{mid + 5000 * axis, mid + 3000 * axis, mid + 1000 * axis};
        p[axis] = offsets[i];
        traffic.send_query(p[0] + origin[0], p[1] + origin[1], p[2] + origin[2]);
      end
    end
    traffic.send_query(origin[0] - 65535, origin[1] + mid, origin[2] + mid);
    traffic.send_query(origin[0] - 65536, origin[1] + mid, origin[2] + mid);
    traffic.send_query(origin[0] + mid, origin[1] + 262143 + 65535, origin[2] + mid);
    traffic.send_query(origin[0] + mid, origin[1] + 262143 + 65536, origin[2] + mid);
    traffic.send_query(0, 0, 0);
    traffic.send_query(q[0], q[1], q[2]);
    traffic.send_query(150000 + origin[0], 150000 + origin[1], 150000 + origin[2]);
    traffic.send_query(180000 + origin[0], 40000 + origin[1], 200000 + origin[2]);
    quiesce();

    // radius 1000 at the faces and around the cluster
    set_radius(1000);
    for (int axis = 0; axis < 3; axis++) begin
      int offsets[4];
      offsets = '{-1000, -1001, 262143 + 1000, 262144 + 1000};
      foreach (offsets[i]) begin
        int p[3];
        p = '{mid + 5000 * axis, mid + 3000 * axis, mid + 1000 * axis};
        p[axis] = offsets[i];
        traffic.send_query(p[0] + origin[0], p[1] + origin[1], p[2] + origin[2]);
      end
    end
    traffic.send_query(q[0], q[1], q[2]);
    traffic.send_query(q[0] + 1, q[1], q[2]);
    traffic.send_query(q[0] + 20000, q[1], q[2]);
    quiesce();
    traffic.send_insert(q[0] + 1, q[1] + 1, q[2] + 1);
    quiesce();
    traffic.send_query(q[0], q[1], q[2]);
    traffic.send_query(q[0] - 1, q[1] - 1, q[2]);
    quiesce();

    // small radius
    set_radius(5);
    traffic.send_query(q[0], q[1], q[2]);
    traffic.send_query(q[0] + 3, q[1] + 4, q[2] + 5);
    traffic.send_query(origin[0] + mid + 10000, origin[1] + mid + 6000, origin[2] - 5);
    traffic.send_query(origin[0] + mid + 10000, origin[1] + mid + 6000, origin[2] - 6);
    quiesce();
    set_radius(0);
    traffic.send_query(q[0] + 3, q[1] + 4, q[2]);
    traffic.send_query(q[0] + 3, q[1] + 4, q[2] + 1);
    traffic.send_query(origin[0] + mid + 10000, origin[1] + mid + 6000, origin[2]);
    traffic.send_query(origin[0] + mid + 10000, origin[1] + mid + 6000, origin[2] - 1);
    quiesce();

    // only the low 16 bits of RADIUS are kept
    traffic.reg_write(REG_RADIUS, 32'hABCD_FFFF);
    traffic.expect_read(REG_RADIUS, 32'h0000_FFFF);
    ahb_settle();
    traffic.send_query(150000 + origin[0] + 1, 150000 + origin[1], 150000 + origin[2]);
    quiesce();
    check_counters();
  endtask

  // map clear with a new origin while queries and inserts flow
  task automatic test_origin();
    int first_origin[3];
    int second_origin[3];
    logic [31:0] status;
    int results_before;
    start_up(50.0);
    first_origin = '{100000, 100000, 100000};
    second_origin = '{150000, 120000, 90000};
    map_clear(first_origin[0], first_origin[1], first_origin[2]);
    set_traffic_box(230000, 231000, 232000, 6000, 6000, 3000);
    preload_box(250);
    quiesce();
    traffic_insert_gap = 8;
    traffic_query_depth = 6;
    ready_mode = 1;
    ready_percent = 80;
    poll_on = 1;
    traffic_on = 1;
    wait_cycles(600);

    // new origin into the shadow registers, then the clear
    traffic.reg_write(REG_ORIGIN_X, second_origin[0]);
    traffic.reg_write(REG_ORIGIN_Y, second_origin[1]);
    traffic.reg_write(REG_ORIGIN_Z, second_origin[2]);
    traffic.expect_read(REG_ACTIVE_X, first_origin[0]);
    ready_mode = 4;
    traffic.reg_write(REG_CONTROL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS reads %h right after a clear started", status));
    traffic.reg_write(REG_ORIGIN_X, 32'h0001_2345);
    results_before = int'(model.counter_exact[COUNT_RESULT]);
    traffic.expect_error(1, REG_CONTROL, 32'h3, 3'd2);
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("bench: the clear ended before the second CLEAR could be tried");
    ready_mode = 1;
    wait_clear_done();
    traffic.expect_read(REG_ACTIVE_X, second_origin[0]);
    traffic.expect_read(REG_ACTIVE_Y, second_origin[1]);
    traffic.expect_read(REG_ACTIVE_Z, second_origin[2]);
    traffic.expect_read(REG_ORIGIN_X, 32'h0001_2345);
    traffic.expect_read(REG_ORIGIN_Y, second_origin[1]);
    wait_cycles(3000);
    traffic_on = 0;
    quiesce();
    poll_on = 0;
    check_counters();
    if (model.counter_exact[COUNT_RESULT] <= results_before + 100)
      fail("bench: too few results after the origin change");

    // a full leaf, then a clear: the first point in the reused leaf block stands alone
    for (int i = 0; i < 8; i++)
      traffic.send_insert(240100 + 50 * i, 240200, 240300);
    quiesce();
    map_clear(first_origin[0], first_origin[1], first_origin[2]);
    check_counters();
    traffic.send_insert(240150, 240200, 240300);
    quiesce();
    traffic.send_query(240100, 240200, 240300);
    traffic.send_query(233000, 234000, 233500);
    quiesce();

    // a clear with another origin empties the map
    map_clear(first_origin[0] + 7, first_origin[1] + 9, first_origin[2] + 11);
    check_counters();
    traffic.send_query(233000, 234000, 233500);
    traffic.send_query(240100, 240200, 240300);
    quiesce();
  endtask

  // every register, access rules, errors, pipelined and idle transfers
  task automatic test_registers();
    logic [31:0] value;
    int ids[$];
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    start_up(50.0);

    // reset values
    traffic.expect_read(REG_ID, 32'h4F43_4501);
    reg_read(REG_PARAMS, value);
    if (value[3:0] < 4 || value[3:0] > 8 || value[7:4] != 2 || value[15:8] != 64 || value[31:16] != 0)
      fail($sformatf("PARAMS reads %h", value));
    traffic.expect_read(REG_CONTROL, 0);
    traffic.expect_read(REG_STATUS, 0);
    traffic.expect_read(REG_RADIUS, 32'hFFFF);
    for (logic [11:0] address = REG_ORIGIN_X; address <= REG_ACTIVE_Z; address += 4)
      traffic.expect_read(address, 0);
    traffic.expect_read(REG_FREE_BLOCKS, 32'h807F);
    check_counters();

    // read-only registers refuse writes and keep their value
    read_only = '{REG_ID, REG_PARAMS, REG_STATUS, REG_ACTIVE_X, REG_ACTIVE_Y, REG_ACTIVE_Z, REG_FREE_BLOCKS};
    for (logic [11:0] address = REG_QUERY_COUNT; address <= REG_LAST; address += 4)
      read_only.push_back(address);
    foreach (read_only[i])
      traffic.expect_error(1, read_only[i], 32'hFFFF_FFFF, 3'd2);
    traffic.expect_read(REG_ID, 32'h4F43_4501);
    traffic.expect_read(REG_STATUS, 0);
    traffic.expect_read(REG_FREE_BLOCKS, 32'h807F);
    traffic.expect_read(REG_ACTIVE_Y, 0);
    check_counters();

    // writable bits only
    traffic.reg_write(REG_RADIUS, 32'hFFFF_1234);
    traffic.expect_read(REG_RADIUS, 32'h1234);
    traffic.reg_write(REG_ORIGIN_X, 32'hFFFF_FFFF);
    traffic.reg_write(REG_ORIGIN_Y, 32'h0001_2345);
    traffic.reg_write(REG_ORIGIN_Z, 32'hFFFA_BCDE);
    traffic.expect_read(REG_ORIGIN_X, 32'hF_FFFF);
    traffic.expect_read(REG_ORIGIN_Y, 32'h1_2345);
    traffic.expect_read(REG_ORIGIN_Z, 32'hA_BCDE);
    traffic.expect_read(REG_ACTIVE_X, 0);
    traffic.reg_write(REG_CONTROL, 0);
    traffic.reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    traffic.expect_read(REG_CONTROL, 0);
    traffic.expect_read(REG_ACTIVE_Z, 0);

    // unmapped and unaligned addresses, other sizes
    unmapped = '{12'h050, 12'h054, 12'h0FC, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h011, 12'h012,
                 12'h04D, 12'h04E, 12'h04F};
    foreach (unmapped[i]) begin
      traffic.expect_error(0, unmapped[i], 0, 3'd2);
      traffic.expect_error(1, unmapped[i], 32'h0000_0040, 3'd2);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      traffic.expect_error(0, REG_RADIUS, 0, 3'(size));
      traffic.expect_error(1, REG_RADIUS, 32'h0000_0077, 3'(size));
      traffic.expect_error(0, REG_ID, 0, 3'(size));
    end
    traffic.expect_read(REG_RADIUS, 32'h1234);

    // back-to-back transfers, ERROR between OKAYs
    ahb_settle();
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 1, REG_RADIUS, 3'd2, 32'h0100));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_RADIUS, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 1, REG_ORIGIN_Z, 3'd2, 32'h7_7777));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_ORIGIN_Z, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_ID, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 0, 12'h050, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_PARAMS, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 1, REG_ID, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_RADIUS, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 1, REG_RADIUS, 3'd1, 32'h0999));
    ids.push_back(traffic.ahb_issue(1, TRANS_SEQ, 0, REG_RADIUS, 3'd2, 0));
    foreach (ids[i])
      ahb_wait(ids[i]);
    check_response(ids[0], 0, 0, '0);
    check_response(ids[1], 0, 1, 32'h0100);
    check_response(ids[2], 0, 0, '0);
    check_response(ids[3], 0, 1, 32'h7_7777);
    check_response(ids[4], 0, 1, 32'h4F43_4501);
    check_response(ids[5], 1, 0, '0);
    check_response(ids[6], 0, 1, value);
    check_response(ids[7], 1, 0, '0);
    check_response(ids[8], 0, 1, 32'h0100);
    check_response(ids[9], 1, 0, '0);
    check_response(ids[10], 0, 1, 32'h0100);

    // IDLE and BUSY transfers, and a transfer for another slave
    ids.delete();
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_RADIUS, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_BUSY, 0, REG_ORIGIN_X, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_SEQ, 0, REG_ORIGIN_X, 3'd2, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_IDLE, 1, REG_RADIUS, 3'd2, 32'h0555));
    ids.push_back(traffic.ahb_issue(1, TRANS_IDLE, 0, 12'h050, 3'd0, 0));
    ids.push_back(traffic.ahb_issue(0, TRANS_NONSEQ, 1, REG_RADIUS, 3'd2, 32'h0666));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 1, REG_RADIUS, 3'd2, 32'h0200));
    ids.push_back(traffic.ahb_issue(0, TRANS_NONSEQ, 1, 12'h051, 3'd0, 0));
    ids.push_back(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_RADIUS, 3'd2, 0));
    foreach (ids[i])
      ahb_wait(ids[i]);
    check_response(ids[0], 0, 1, 32'h0100);
    check_response(ids[2], 0, 1, 32'hF_FFFF);
    check_response(ids[8], 0, 1, 32'h0200);
    for (int i = 0; i < 8; i++)
      if (ahb_error[ids[i]])
        fail($sformatf("ERROR on transfer %0d of the IDLE and BUSY sequence", i));

    // counters count, COUNTERS_CLEAR clears all but POINTS
    traffic.send_insert(1000, 2000, 3000);
    traffic.send_insert(1000, 2000, 3000);
    traffic.send_insert(70000, 2000, 3000);
    traffic.send_insert(262144, 2000, 3000);
    traffic.send_insert_at(2, 1000, 2000, 3000, 0);
    quiesce();
    traffic.send_query(1000, 2000, 3010);
    traffic.send_query(262143 + 513, 2000, 3000);
    traffic.send_query(262143 + 512, 2000, 3000);
    quiesce();
    check_counters();
    traffic.reg_write(REG_CONTROL, 32'h2);
    check_counters();
    traffic.expect_read(REG_POINTS, 3);

    // a clear applies the origin registers, and a second one is refused while it runs
    traffic.reg_write(REG_CONTROL, 32'h1);
    traffic.expect_error(1, REG_CONTROL, 32'h3, 3'd2);
    wait_clear_done();
    traffic.expect_read(REG_ACTIVE_X, 32'hF_FFFF);
    traffic.expect_read(REG_ACTIVE_Y, 32'h1_2345);
    traffic.expect_read(REG_ACTIVE_Z, 32'h7_7777);
    check_counters();
    traffic.expect_read(REG_STATUS, 0);
  endtask

  task automatic check_response(int id, bit error, bit check_data, logic [31:0] expected);
    if (ahb_error[id] != error)
      fail($sformatf("transfer %0d answered %s", id, ahb_error[id] ? "ERROR" : "OKAY"));
    if (!error && check_data && ahb_read_data[id] !== expected)
      fail($sformatf("transfer %0d read %h, expected %h", id, ahb_read_data[id], expected));
  endtask

  // each reset alone in traffic, both together, the minimum length, and accesses right after
  task automatic test_resets();
    int id;
    int results_before;
    real fall;
    start_up(RESET_MINIMUM_NS);
    set_traffic_box(60000, 70000, 80000, 5000, 5000, 3000);
    preload_box(120);
    quiesce();
    check_counters();
    traffic_insert_gap = 12;
    traffic_query_depth = 4;
    ready_mode = 1;
    ready_percent = 70;
    traffic_on = 1;

    for (int round = 0; round < 6; round++) begin
      real length;
      traffic.reg_write(REG_ORIGIN_X, 32'h1_2345 + round);
      wait_cycles(stimulus.range(200, 700));
      if (round % 3 == 1)
        hold_last_beat();
      #(stimulus.range(1, 99) * core_period / 100.0);
      off_fabric_edge();
      length = round < 3 ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + stimulus.range(0, 60);
      fall = $realtime;
      $display("resets: round %0d, %s reset of %0.1f ns at %0.3f ns", round,
               round % 3 == 0 ? "core" : round % 3 == 1 ? "fabric" : "core and fabric", length, fall);
      case (round % 3)
        0: begin
          // core alone, an access during it and one in the first fabric cycle after it
          core_rst_n = 0;
          #(10.0);
          id = traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_RADIUS, 3'd2, 0);
          ahb_wait(id);
          if (!ahb_error[id])
            fail("OKAY to a register read during core reset");
          if ($realtime < fall + length)
            #(fall + length - $realtime);
          @(negedge fabric_clk);
          id = traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_ORIGIN_X, 3'd2, 0);
          @(posedge fabric_clk);
          #0.2;
          core_rst_n = 1;
          core_released();
          ahb_wait(id);
          if (!ahb_error[id] && ahb_read_data[id] !== 0)
            fail($sformatf("ORIGIN_X reads %h in the first cycle after a core reset", ahb_read_data[id]));
          wait_ports_open();
          traffic.expect_read(REG_ORIGIN_X, 0);
          traffic.expect_read(REG_RADIUS, 32'hFFFF);
          ahb_settle();
        end
        1: begin
          // fabric alone: the held result ends inside it, the first access after it is refused
          results_before = results_done;
          fabric_rst_n = 0;
          #(12.0);

          // the slave's synchronizer has acted by now, so the result crosses a slave in reset
          ready_mode = 0;
          id = traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_ID, 3'd2, 0);
          ahb_wait(id);
          if ($realtime < fall + length)
            #(fall + length - $realtime);
          @(negedge fabric_clk);
          id = traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_ID, 3'd2, 0);
          @(posedge fabric_clk);
          #0.2;
          fabric_rst_n = 1;
          $display("resets: %0d results delivered during the slave reset", results_done - results_before);
          if (results_done == results_before)
            fail("no result delivered during a fabric reset");
          ready_mode = 1;
          ahb_wait(id);
          if (!ahb_error[id])
            fail("OKAY to a transfer in the first cycle after the slave's reset");
          repeat (4) @(posedge fabric_clk);
          traffic.expect_read(REG_ORIGIN_X, 32'h1_2345 + round);
          traffic.expect_read(REG_ID, 32'h4F43_4501);
          ahb_settle();
        end
        default: begin
          // both together, with a transfer in the first fabric cycle after them
          core_rst_n = 0;
          fabric_rst_n = 0;
          #(length);
          @(negedge fabric_clk);
          id = traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_ID, 3'd2, 0);
          @(posedge fabric_clk);
          #0.2;
          core_rst_n = 1;
          fabric_rst_n = 1;
          core_released();
          ahb_wait(id);
          if (!ahb_error[id])
            fail("OKAY to a transfer in the first cycle after both resets");
          wait_ports_open();
          traffic.expect_read(REG_ORIGIN_X, 0);
          ahb_settle();
        end
      endcase
    end
    traffic_on = 0;
    quiesce();
    check_counters();
    test_reset_sweep();
  endtask

  // Step result_ready one beat at a time until the last beat of a result is offered, then
  // hold it low. That result is then due in the first cycle that result_ready is high, so it
  // must end inside a slave reset that starts now, however busy the walkers are.
  task automatic hold_last_beat();
    int waited;
    waited = 0;
    ready_mode = 4;
    forever begin
      @(negedge core_clk);
      if (result_ready === 1'b1)
        ready_mode = 4;
      else if (result_valid === 1'b1 && result_data[108] === 1'b1)
        break;
      else if (result_valid === 1'b1)
        ready_mode = 0;
      waited++;
      if (waited > 20000)
        fail("bench: no last result beat offered for 20000 cycles");
    end
    ready_mode = 4;
  endtask

  // A read or write of RADIUS whose address phase falls at fabric_clk edge at_edge of a reset of the
  // minimum length (kind 0 the slave, 1 the core, 2 both). Edge 0 is the last one before the pins fall,
  // edges 1 to RESET_EDGES find them low and edge RESET_EDGES + j is the j-th after they rise. The pins
  // move 0.2 ns after an edge, so that the bench and the synchronizers count the same edges.
  task automatic reset_edge_access(int kind, int at_edge, bit write, logic [31:0] data, output int id,
                                   output real address_time, output real rise);
    int first;
    id = 0;
    first = at_edge - 1 < -1 ? at_edge - 1 : -1;
    @(negedge fabric_clk);
    for (int n = first; ; n++) begin
      if (n == at_edge - 1)
        id = traffic.ahb_issue(1, TRANS_NONSEQ, write, REG_RADIUS, 3'd2, data);
      @(posedge fabric_clk);
      if (n == at_edge)
        address_time = $realtime;
      #0.2;
      if (n == 0) begin
        if (kind != 1)
          fabric_rst_n = 0;
        if (kind != 0)
          core_rst_n = 0;
      end
      if (n == RESET_EDGES) begin
        rise = $realtime;
        fabric_rst_n = 1;
        if (kind != 0) begin
          core_rst_n = 1;
          core_released();
        end
      end
      if (n >= RESET_EDGES && n >= at_edge)
        break;
      @(negedge fabric_clk);
    end
    if (!ahb_taken.exists(id) || ahb_address_time[id] < address_time - 0.01 || ahb_address_time[id] > address_time + 0.01)
      fail($sformatf("bench: transfer meant for the fabric edge at %0.3f ns was not taken there", address_time));
  endtask

  function automatic string reset_edge_place(int kind, int at_edge);
    string reset;
    reset = kind == 0 ? "slave reset" : kind == 1 ? "core reset" : "reset of both pins";
    if (at_edge <= 0)
      return $sformatf("fabric edge %0d before the %s", 1 - at_edge, reset);
    if (at_edge <= RESET_EDGES)
      return $sformatf("fabric edge %0d of the %s", at_edge, reset);
    return $sformatf("fabric edge %0d after the %s", at_edge - RESET_EDGES, reset);
  endfunction

  // The access is refused from edge 1 to the third edge after the slave reset, and to the last low
  // edge of a core reset. It is handled normally from the fourth edge after the slave reset, and from
  // 4 core_clk and 4 fabric_clk cycles after the core reset. Between those, either answer may come.
  task automatic reset_edge_case(int kind, int at_edge, bit write);
    int id;
    int read_id;
    real address_time;
    real rise;
    real settle_ns;
    bit refused;
    bit settled;
    bit cut;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] after;
    string access;
    string place;
    string answer;
    string verdict;
    string timing;
    previous = 32'h0100 + 32'(64 * kind + 2 * (at_edge + 2) + write);
    data = 32'h0A00 + 32'(64 * kind + 2 * (at_edge + 2) + write);
    traffic.reg_write(REG_RADIUS, previous);
    ahb_settle();
    reset_edge_access(kind, at_edge, write, data, id, address_time, rise);
    ahb_wait(id);

    // read back once the slave and the core are both handling transfers again
    settle_ns = kind == 0 ? 0.0 : 4.0 * core_period + 4.0 * FABRIC_PERIOD_NS;
    while (fabric_edges_since_rise < 3 || $realtime < rise + settle_ns)
      @(posedge fabric_clk);
    read_id = traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_RADIUS, 3'd2, 0);
    ahb_wait(read_id);
    after = ahb_read_data[read_id];

    access = access_name(write);
    place = reset_edge_place(kind, at_edge);
    verdict = ahb_error[id] ? "ERROR" : "OKAY";
    answer = verdict;
    if (!ahb_error[id] && !write)
      answer = $sformatf("OKAY with %h", ahb_read_data[id]);
    if (at_edge <= 0)
      timing = $sformatf("%0.1f ns before the pins fell", rise - RESET_MINIMUM_NS - address_time);
    else if (at_edge <= RESET_EDGES)
      timing = $sformatf("%0.1f ns after the pins fell", address_time - rise + RESET_MINIMUM_NS);
    else
      timing = $sformatf("%0.1f ns after the pins rose", address_time - rise);
    $display("reset edges: %s of RADIUS at %s (%s) answered %s, RADIUS then reads %h", access, place, timing, answer,
             after);
    if (ahb_error[read_id])
      fail($sformatf("ERROR to the read of RADIUS after a %s at %s, %0.1f ns after the pins rose; expected OKAY", access,
                     place, ahb_address_time[read_id] - rise));

    refused = at_edge >= 1 && (at_edge <= RESET_EDGES || (kind != 1 && at_edge <= RESET_EDGES + 3));
    settled = at_edge > RESET_EDGES && (kind == 1 || at_edge >= RESET_EDGES + 4) && address_time >= rise + settle_ns;
    cut = at_edge <= 0;
    if (refused && !ahb_error[id])
      fail($sformatf("OKAY to a %s of RADIUS at %s; expected ERROR", access, place));
    if (settled && ahb_error[id])
      fail($sformatf("ERROR to a %s of RADIUS at %s, %0.1f ns after the pins rose; expected OKAY", access, place,
                     address_time - rise));
    if (!write && !ahb_error[id]) begin
      expected = kind == 0 || cut ? previous : 32'hFFFF;
      if (ahb_read_data[id] !== expected)
        fail($sformatf("read of RADIUS at %s returns %h; expected %h", place, ahb_read_data[id], expected));
    end

    // a refused write has no effect, an answered one lands, and a core reset clears what was there
    if (kind == 0) begin
      expected = write && !ahb_error[id] ? data : previous;
      if (write && cut && ahb_error[id] && after === data)
        expected = data;
    end else begin
      expected = write && !ahb_error[id] && !cut ? data : 32'hFFFF;
    end
    if (after !== expected)
      fail($sformatf("RADIUS reads %h after a %s of %h answered %s at %s; expected %h", after, access, data, verdict,
                     place, expected));
    model.radius = int'(after[15:0]);
    if (kind != 0)
      wait_ports_open();
  endtask

  // register accesses at single fabric_clk edges around both ends of each reset
  task automatic test_reset_edges(bit slave, bit core);
    int id;
    int slave_edges[$];
    int core_edges[$];
    real rise;
    start_up(RESET_MINIMUM_NS);

    // the slave reset: the first edges after each pin edge, the last low ones, and two before it
    if (slave) begin
      slave_edges = '{1, 2, 3, 4, 5, RESET_EDGES - 1, RESET_EDGES};
      for (int j = 1; j <= 5; j++)
        slave_edges.push_back(RESET_EDGES + j);
      slave_edges.push_back(0);
      slave_edges.push_back(-1);
      foreach (slave_edges[i])
        for (int access = 0; access < 2; access++)
          reset_edge_case(0, slave_edges[i], access == 1);

      // a write and a read back to back inside the slave reset, both refused before it ends
      traffic.reg_write(REG_RADIUS, 32'h0444);
      ahb_settle();
      off_fabric_edge();
      fabric_rst_n = 0;
      rise = $realtime + RESET_MINIMUM_NS;
      repeat (6) @(posedge fabric_clk);
      @(negedge fabric_clk);
      id = traffic.ahb_issue(1, TRANS_NONSEQ, 1, REG_RADIUS, 3'd2, 32'h0555);
      void'(traffic.ahb_issue(1, TRANS_NONSEQ, 0, REG_RADIUS, 3'd2, 0));
      #(rise - $realtime);
      if (!ahb_done.exists(id) || !ahb_done.exists(id + 1))
        fail("transfers offered during the slave reset not answered before it ends");
      fabric_rst_n = 1;
      if (!ahb_error[id] || !ahb_error[id + 1])
        fail("OKAY to a transfer offered during the slave reset; expected ERROR");
      repeat (4) @(posedge fabric_clk);
      traffic.expect_read(REG_RADIUS, 32'h0444);
      ahb_settle();
    end

    // the core reset alone and both together, to past the core's 4 + 4 cycles after the rise
    if (core) begin
      core_edges = '{1, 2, 3, 4, 5, RESET_EDGES - 1, RESET_EDGES};
      for (int j = 1; j <= 8; j++)
        core_edges.push_back(RESET_EDGES + j);
      core_edges.push_back(0);
      for (int kind = 1; kind <= 2; kind++)
        foreach (core_edges[i])
          for (int access = 0; access < 2; access++)
            reset_edge_case(kind, core_edges[i], access == 1);
    end
    check_counters();
  endtask

  // a reset starting in each cycle of a register transfer across the clocks
  task automatic test_reset_sweep();
    int id;
    logic [31:0] value;
    int refused;
    int answered;
    real fall;
    ready_mode = 0;

    // core reset: nothing written before it survives, a read is answered right or refused
    refused = 0;
    answered = 0;
    for (int step = 0; step < 24; step++) begin
      bit write;
      write = step % 2 == 0;
      traffic.reg_write(REG_RADIUS, 32'h100 + step);
      id = traffic.ahb_issue(1, TRANS_NONSEQ, write, REG_RADIUS, 3'd2, 32'h2000 + step);
      while (!ahb_taken.exists(id))
        #0.05;
      #(ahb_address_time[id] + 0.1 + step * core_period - $realtime);
      fall = $realtime;
      core_reset(RESET_MINIMUM_NS);
      ahb_wait(id);
      if (!write && !ahb_error[id] && ahb_read_data[id] !== 32'h100 + step)
        fail($sformatf("read of RADIUS across a core reset %0d core cycles after its address phase returns %h, expected %h or ERROR",
                       step, ahb_read_data[id], 32'h100 + step));
      if (ahb_waited_core_reset[id] && ahb_error[id])
        refused++;
      if (ahb_response_time[id] < fall)
        answered++;
      wait_ports_open();
      traffic.expect_read(REG_RADIUS, 32'hFFFF);
      traffic.expect_read(REG_ID, 32'h4F43_4501);
    end
    $display("resets: core reset sweep, %0d accesses refused after waiting for the core at the reset, %0d answered before it",
             refused, answered);
    if (refused == 0 || answered == 0)
      fail("bench: the core reset sweep does not span a register transfer");

    // fabric reset under stream traffic: a write in flight lands once or not at all
    set_traffic_box(60000, 70000, 80000, 5000, 5000, 3000);
    preload_box(60);
    quiesce();
    traffic_insert_gap = 20;
    traffic_on = 1;
    ready_mode = 1;
    ready_percent = 80;
    for (int step = 0; step < 24; step++) begin
      bit write;
      logic [31:0] previous;
      write = step % 2 == 0;
      previous = 32'h3_0300 + step;
      traffic.reg_write(REG_ORIGIN_X, previous);
      id = traffic.ahb_issue(1, TRANS_NONSEQ, write, REG_ORIGIN_X, 3'd2, 32'h4_4000 + step);
      while (!ahb_taken.exists(id))
        #0.05;
      #(ahb_address_time[id] + 0.1 + step * core_period - $realtime);
      fabric_reset(RESET_MINIMUM_NS);
      ahb_wait(id);
      repeat (4) @(posedge fabric_clk);
      reg_read(REG_ORIGIN_X, value);
      if (value !== previous && !(write && value === 32'h4_4000 + step))
        fail($sformatf("ORIGIN_X reads %h after a fabric reset %0d core cycles into a %s", value, step,
                       access_name(write)));
      model.shadow_x = int'(value);
      repeat (60) @(posedge fabric_clk);
      traffic.expect_read(REG_ORIGIN_X, value);
      traffic.expect_read(REG_ID, 32'h4F43_4501);
    end
    traffic_on = 0;
    quiesce();
    check_counters();
  endtask

  // inserts back to back into one empty octant, clustered queries on one level-7 node
  task automatic test_review();
    int base[3];
    longint started;
    map_clear(0, 0, 0);

    // each group goes into an empty root octant, paths parting at every level
    for (int group = 0; group < 3; group++) begin
      int point[3];
      int axis;
      axis = group;
      case (group)
        0: point = '{140000, 150000, 160000};
        1: point = '{40000, 150000, 60000};
        default: point = '{140000, 50000, 160000};
      endcase
      traffic.send_query(point[0], point[1], point[2]);
      traffic.send_insert(point[0], point[1], point[2]);
      for (int level = 1; level <= 8; level++) begin
        int other[3];
        other = point;
        other[axis] = point[axis] ^ (1 << (18 - level));
        if (group == 2)
          other[axis] = point[axis] ^ (1 << (10 + level - 1));
        traffic.send_insert(other[0], other[1], other[2]);
        if (level % 3 == 0)
          traffic.send_query(point[0] + 7, point[1], point[2]);
      end
      traffic.send_insert(point[0], point[1], point[2]);
      traffic.send_insert(point[0] + 3, point[1], point[2]);
      quiesce();
      check_counters();
      traffic.send_query(point[0], point[1], point[2]);
      traffic.send_query(point[0] ^ (1 << 17), point[1], point[2]);
      quiesce();
    end

    // eight leaves of one level-7 node, each full, then a burst of queries inside it
    map_clear(0, 0, 0);
    base = '{30 * 2048, 40 * 2048, 50 * 2048};
    for (int leaf = 0; leaf < 8; leaf++)
      for (int i = 0; i < 8; i++)
        traffic.send_insert(base[0] + 1024 * (leaf & 1) + stimulus.range(0, 1023), base[1] + 1024 * ((leaf >> 1) & 1) +
                    stimulus.range(0, 1023), base[2] + 1024 * (leaf >> 2) + stimulus.range(0, 1023));
    quiesce();
    check_counters();
    started = core_cycle;
    for (int i = 0; i < 48; i++)
      traffic.send_query(base[0] + stimulus.range(0, 2047), base[1] + stimulus.range(0, 2047), base[2] + stimulus.range(0, 2047));
    drain_streams(20000);
    $display("review: 48 clustered queries in %0d cycles", core_cycle - started);
    quiesce();
    check_counters();
  endtask

  // the insert protocol counterexamples of the model checking, replayed at the ports
  task automatic test_murphi();
    int p1[3];
    int p2[3];
    int p3[3];
    start_up(50.0);

    // early start after an append: P2 in P1's leaf, P3 in the neighbouring leaf
    p1 = '{50000, 60000, 70000};
    traffic.send_insert(p1[0], p1[1], p1[2]);
    traffic.send_insert(p1[0] + 3, p1[1] + 5, p1[2] + 7);
    traffic.send_insert(p1[0] ^ 1024, p1[1], p1[2]);
    traffic.send_query(p1[0], p1[1], p1[2]);
    quiesce();
    traffic.send_query(p1[0], p1[1], p1[2]);
    traffic.send_query(p1[0] ^ 1024, p1[1], p1[2]);
    quiesce();
    traffic.expect_read(REG_POINTS, 3);
    traffic.expect_read(REG_FREE_BLOCKS, {16'h0, 8'd127, 8'd120});
    check_counters();

    // stale free-list successor: three root octants one after another, then back to back
    for (int pass = 0; pass < 2; pass++) begin
      int points[3][3];
      logic [31:0] free[3];
      points = '{'{130000, 130500, 50000}, '{132500, 130800, 50000}, '{131500, 132500, 50000}};
      free = '{{16'h0, 8'd127, 8'd120}, {16'h0, 8'd126, 8'd114}, {16'h0, 8'd125, 8'd108}};
      core_reset(RESET_MINIMUM_NS);
      wait_ports_open();
      for (int i = 0; i < 3; i++) begin
        traffic.send_insert(points[i][0], points[i][1], points[i][2]);
        if (pass == 0) begin
          quiesce();
          traffic.expect_read(REG_FREE_BLOCKS, free[i]);
          ahb_settle();
        end
      end
      quiesce();
      for (int i = 0; i < 3; i++)
        traffic.send_query(points[i][0], points[i][1], points[i][2]);
      quiesce();
      check_counters();
    end

    // append write meets a leaf scan in the same bank, the query offered 0 to 40 cycles later
    p1 = '{50000, 60000, 70000};
    p2 = '{50000 + 4096, 60000, 70000};
    p3 = '{50000 + 10, 60000 + 20, 70000 + 30};
    for (int offset = 0; offset <= 40; offset++) begin
      int accepted;
      core_reset(RESET_MINIMUM_NS);
      wait_ports_open();
      traffic.send_insert(p1[0], p1[1], p1[2]);
      traffic.send_insert(p2[0], p2[1], p2[2]);
      quiesce();
      accepted = inserts_accepted;
      traffic.send_insert(p3[0], p3[1], p3[2]);
      while (inserts_accepted == accepted)
        @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
      traffic.send_query(p2[0], p2[1], p2[2]);
      quiesce();
      traffic.send_query(p1[0], p1[1], p1[2]);
      quiesce();
    end
    check_counters();
  endtask

  // random traffic in rounds: origin, box, radius, ready pattern, clears under traffic
  task automatic test_mixed();
    int radii[4];
    radii = '{65535, 3000, 700, 120};
    start_up(50.0);
    for (int round = 0; round < 6; round++) begin
      int origin[3];
      int size;
      for (int axis = 0; axis < 3; axis++)
        origin[axis] = stimulus.range(0, 500000);
      size = stimulus.range(2000, 9000);
      map_clear(origin[0], origin[1], origin[2]);
      set_traffic_box(origin[0] + stimulus.range(0, 250000), origin[1] + stimulus.range(0, 250000),
                      origin[2] + stimulus.range(0, 250000), size, size, size / 2);
      preload_box(stimulus.range(40, 200));
      quiesce();
      set_radius(radii[stimulus.range(0, 3)]);
      check_counters();
      traffic_insert_gap = stimulus.range(4, 40);
      traffic_query_depth = stimulus.range(1, 8);
      ready_mode = stimulus.range(0, 3);
      ready_percent = stimulus.range(30, 100);
      poll_on = 1;
      traffic_on = 1;
      wait_cycles(stimulus.range(800, 2000));
      if (round % 2 == 1) begin
        traffic.reg_write(REG_ORIGIN_X, origin[0] + 11);
        traffic.reg_write(REG_CONTROL, 32'h1);
        wait_clear_done();
        traffic.expect_read(REG_ACTIVE_X, origin[0] + 11);
        wait_cycles(stimulus.range(300, 1000));
      end
      traffic_on = 0;
      ready_mode = 0;
      quiesce();
      poll_on = 0;
      check_counters();
      if (round % 3 == 2) begin
        traffic.reg_write(REG_CONTROL, 32'h2);
        check_counters();
      end
    end
  endtask

  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    traffic = new();
    stimulus = new(seed);
    readiness = new(seed + 17);
    polling = new(seed + 31);
    traffic_low = '{0, 0, 0};
    traffic_high = '{0, 0, 0};
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "capacity": test_capacity();
      "faces": test_faces();
      "origin": test_origin();
      "registers": test_registers();
      "resets": test_resets();
      "reset_edges": test_reset_edges(1, 1);
      "slave_edges": test_reset_edges(1, 0);
      "core_edges": test_reset_edges(0, 1);
      "insert_rate": begin
        start_up(50.0);
        test_insert_rate();
      end
      "mixed": test_mixed();
      "murphi": test_murphi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      $display("%s: %0d queries, %0d inserts, %0d results checked", test_name, queries_accepted, inserts_accepted,
               results_done);
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 2000000;
    void'($value$plusargs("timeout_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
  end

endmodule
