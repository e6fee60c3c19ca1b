// Four-state check that the control outputs of oce are known after both resets
`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset length of both pins, 32 core_clk and 16 fabric_clk cycles
  localparam real RESET_NS = 40.0;
  localparam integer CYCLES_AFTER_RESET = 600;

  // Clocks
  // The fabric clock starts on an odd phase so that its edges never meet the core's.
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;

  always #0.625 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #1.25 fabric_clk = !fabric_clk;
  end

  // Inputs, idle and known
  reg         core_rst_n = 1'b1;
  reg         fabric_rst_n = 1'b1;
  reg         query_valid = 1'b0;
  reg [71:0]  query_data = 72'd0;
  reg         insert_valid = 1'b0;
  reg [63:0]  insert_data = 64'd0;
  reg         result_ready = 1'b1;
  reg         ahb_hsel = 1'b0;
  reg [11:0]  ahb_haddr = 12'd0;
  reg [1:0]   ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg [2:0]   ahb_hsize = 3'd2;
  reg [31:0]  ahb_hwdata = 32'd0;
  reg         ahb_hready = 1'b1;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg [7:0]   scan_in = 8'd0;

  wire         query_ready;
  wire         insert_ready;
  wire         result_valid;
  wire [127:0] result_data;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [7:0]   scan_out;

  oce dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_data    (query_data),
    .insert_valid  (insert_valid),
    .insert_ready  (insert_ready),
    .insert_data   (insert_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Checks at every edge of each output's own clock
  localparam integer OUTPUTS = 5;

  reg            checking = 1'b0;
  integer        core_checks = 0;
  integer        fabric_checks = 0;
  integer        unknowns = 0;
  integer        unknown_edges [0:OUTPUTS-1];
  real           first_unknown [0:OUTPUTS-1];
  reg [8*13-1:0] output_name [0:OUTPUTS-1];
  integer        index;

  initial begin
    output_name[0] = "query_ready";
    output_name[1] = "insert_ready";
    output_name[2] = "result_valid";
    output_name[3] = "ahb_hreadyout";
    output_name[4] = "ahb_hresp";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_edges[index] = 0;
    end
  end

  task check(input integer output_index, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown_edges[output_index] == 0) first_unknown[output_index] = $realtime;
        unknown_edges[output_index] = unknown_edges[output_index] + 1;
        unknowns = unknowns + 1;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      core_checks = core_checks + 1;
      check(0, query_ready);
      check(1, insert_ready);
      check(2, result_valid);
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      fabric_checks = fabric_checks + 1;
      check(3, ahb_hreadyout);
      check(4, ahb_hresp);
    end
  end

  // Cycles from the release until the ports open
  integer released_cycles = -1;
  integer query_open = -1;
  integer insert_open = -1;

  always @(posedge core_clk) begin
    if (released_cycles >= 0) begin
      released_cycles = released_cycles + 1;
      if (query_open < 0 && query_ready === 1'b1) query_open = released_cycles;
      if (insert_open < 0 && insert_ready === 1'b1) insert_open = released_cycles;
    end
  end

  // One AHB-Lite read of ID after the release, while the map is being initialised
  reg [31:0] read_data = 32'd0;
  reg        read_error = 1'b0;
  reg        read_done = 1'b0;

  initial begin
    wait (released_cycles >= 0);
    repeat (40) @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    read_data = ahb_hrdata;
    read_error = ahb_hresp;
    read_done = 1'b1;
  end

  // One insert and one query at the same point once the ports open
  integer result_beats = 0;

  initial begin
    wait (insert_open > 0);
    @(posedge core_clk);
    #0.1;
    insert_valid = 1'b1;
    insert_data = {4'd0, 20'd1000, 20'd2000, 20'd3000};
    @(posedge core_clk);
    while (insert_ready !== 1'b1) @(posedge core_clk);
    #0.1;
    insert_valid = 1'b0;
    repeat (40) @(posedge core_clk);
    #0.1;
    query_valid = 1'b1;
    query_data = {12'd5, 20'd1000, 20'd2000, 20'd3000};
    @(posedge core_clk);
    while (query_ready !== 1'b1) @(posedge core_clk);
    #0.1;
    query_valid = 1'b0;
  end

  always @(posedge core_clk) begin
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      result_beats = result_beats + 1;
    end
  end

  // Sequence
  // The design starts from power-up with every flop unknown and runs a few cycles before the
  // resets fall.
  real fall_time;

  initial begin
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fall_time = $realtime;

    // Every control output must be known from the fourth edge of its clock after the pins fall.
    repeat (4) @(posedge fabric_clk);
    #0.01;
    checking = 1'b1;

    #(RESET_NS - ($realtime - fall_time));
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    released_cycles = 0;
    $display("resets low from %0.3f to %0.3f ns", fall_time, $realtime);

    wait (released_cycles >= CYCLES_AFTER_RESET);
    if (query_open > 0) $display("query_ready rose %0d core cycles after the release", query_open);
    else $display("query_ready stayed low or unknown");
    if (insert_open > 0) $display("insert_ready rose %0d core cycles after the release", insert_open);
    else $display("insert_ready stayed low or unknown");
    if (read_done) begin
      $display("ID read %0s, 0x%08h", read_error ? "ERROR" : "OKAY", read_data);
    end else begin
      $display("ID read not answered");
    end
    $display("%0d result beats", result_beats);
    $display("checked %0d core_clk and %0d fabric_clk edges", core_checks, fabric_checks);
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_edges[index] > 0) begin
        $display("UNKNOWN %0s at %0d edges, first at %0.3f ns", output_name[index], unknown_edges[index],
                 first_unknown[index]);
      end else begin
        $display("known   %0s at every edge", output_name[index]);
      end
    end
    if (unknowns == 0 && core_checks > 0 && fabric_checks > 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

endmodule
