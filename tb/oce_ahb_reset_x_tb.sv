`timescale 1ns/1ps

// Four-state reset check of the AHB-Lite slave's RTL, wired as in oce
module oce_ahb_reset_x_tb;

  // Shortest reset of both pins: 32 core_clk and 16 fabric_clk cycles
  localparam real RESET_NS = 40.0;
  localparam int FIRST_CHECKED_EDGE = 5;
  localparam int CYCLES_AFTER_RESET = 40;
  localparam int OUTPUTS = 2;

  // Clocks
  // The fabric clock starts on the same odd phase as in the netlist check, so that its edges
  // never meet the core's.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #0.625 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #1.25 fabric_clk = !fabric_clk;
  end

  // Pins, idle and known
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h000;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;

  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // Fabric reset
  logic fabric_reset_synced;
  logic fabric_reset;

  oce_sync #(
      .WIDTH(1)
  ) u_fabric_reset_sync (
      .clock (fabric_clk),
      .data  (fabric_rst_n),
      .synced(fabric_reset_synced)
  );

  assign fabric_reset = test_mode ? ~fabric_rst_n : ~fabric_reset_synced;

  // Core side, in reset and idle
  // core_in_reset is registered from the synchronized core reset as the register block does it,
  // so it is unknown until the core's reset acts, three core_clk edges after the pin falls.
  logic        core_reset_synced;
  logic        core_reset;
  logic        core_in_reset;
  logic        register_request;
  logic [4:0]  register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic        register_acknowledge = 1'b0;
  logic [31:0] register_read_data = 32'd0;
  logic        register_error = 1'b0;

  oce_sync #(
      .WIDTH(1)
  ) u_core_reset_sync (
      .clock (core_clk),
      .data  (core_rst_n),
      .synced(core_reset_synced)
  );

  assign core_reset = test_mode ? ~core_rst_n : ~core_reset_synced;

  always_ff @(posedge core_clk) begin
    core_in_reset <= core_reset;
  end

  // Slave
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

  // Checks at every fabric_clk edge
  // An edge reads what the edge before it left, so edge N of the fall sees the outputs as edge
  // N-1 set them.
  logic        fallen = 1'b0;
  logic        checking = 1'b0;
  int          edges = 0;
  int          checked_edges = 0;
  int          first_checked = 0;
  int          last_checked = 0;
  int          unknowns = 0;
  int          unknown_edges [OUTPUTS];
  int          first_edge [OUTPUTS];
  real         first_time [OUTPUTS];
  int          settled_edge [OUTPUTS];
  logic [8*13-1:0] output_name [OUTPUTS];

  initial begin
    output_name[0] = "ahb_hreadyout";
    output_name[1] = "ahb_hresp";
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_edges[i] = 0;
      first_edge[i] = 0;
      settled_edge[i] = 0;
    end
  end

  task automatic check(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      settled_edge[index] = edges;
      if (checking) begin
        if (unknown_edges[index] == 0) begin
          first_edge[index] = edges;
          first_time[index] = $realtime;
        end
        unknown_edges[index]++;
        unknowns++;
      end
    end
  endtask

  always @(posedge fabric_clk) begin
    if (fallen) begin
      edges++;
      if (checking) begin
        checked_edges++;
        if (first_checked == 0) first_checked = edges;
        last_checked = edges;
      end
      check(0, ahb_hreadyout);
      check(1, ahb_hresp);
    end
  end

  // Sequence
  // The slave starts from power-up with every flop unknown and runs a few cycles before the
  // resets fall.
  real fall_time;
  real rise_time;

  initial begin
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fall_time = $realtime;
    fallen = 1'b1;

    repeat (FIRST_CHECKED_EDGE - 1) @(posedge fabric_clk);
    #0.01;
    checking = 1'b1;

    #(RESET_NS - ($realtime - fall_time));
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    rise_time = $realtime;

    repeat (CYCLES_AFTER_RESET) @(posedge fabric_clk);
    #0.01;
    checking = 1'b0;

    // Report
    $display("resets low from %0.3f to %0.3f ns, bus idle", fall_time, rise_time);
    $display("checked %0d fabric_clk edges, %0d to %0d after the fall", checked_edges, first_checked,
             last_checked);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_edges[i] > 0) begin
        $display("UNKNOWN %0s at %0d edges, first at edge %0d after the fall (%0.3f ns)", output_name[i],
                 unknown_edges[i], first_edge[i], first_time[i]);
      end else begin
        $display("known   %0s at every checked edge", output_name[i]);
      end
      if (settled_edge[i] > 0) begin
        $display("        %0s last unknown in the cycle after edge %0d of the fall", output_name[i],
                 settled_edge[i] - 1);
      end else begin
        $display("        %0s known from the fall on", output_name[i]);
      end
    end
    if (unknowns == 0 && first_checked == FIRST_CHECKED_EDGE && checked_edges > CYCLES_AFTER_RESET) begin
      $display("AHB_RESET_X PASS");
    end else begin
      $display("AHB_RESET_X FAIL");
    end
    $finish(0);
  end

endmodule
