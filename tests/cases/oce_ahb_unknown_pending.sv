// Test input: AHB-Lite slave whose pending state had only a synchronous reset, unmasked by ahb_hready
// AHB-Lite slave in the fabric clock domain. Each accepted register access is decoded in
// its address phase, then crosses to the register block with a four-phase request and
// acknowledge while the data phase waits. Accesses that the decode refuses, whose address
// phase falls while the core or this slave is in reset, or that the core refuses, end with
// ERROR. So that a reset is seen from the edge after its pin falls although both reset pins
// pass through two-flop synchronizers, an access that the decode takes waits two cycles
// before its request is raised, until the synchronized levels show the pins as they were at
// its address phase.
module oce_ahb (
  input  logic        clock,
  input  logic        reset,
  input  logic        core_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic [4:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        core_in_reset
);

  // Core levels: the acknowledge, the core's own reset level (high until the core has left
  // reset) and the core reset pin, which this domain sees two edges after it falls rather
  // than after the core's synchronizer and the core's reset level.

  logic acknowledge_synced;
  logic core_reset_synced;
  logic core_pin_synced;
  logic core_down;

  oce_sync #(
    .WIDTH (3)
  ) u_sync (
    .clock  (clock),
    .data   ({acknowledge, core_in_reset, core_rst_n}),
    .synced ({acknowledge_synced, core_reset_synced, core_pin_synced})
  );

  assign core_down = core_reset_synced | !core_pin_synced;

  // Address phase decode

  logic       address_phase;
  logic [4:0] word;
  logic       writable;
  logic       legal;
  logic       refused;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[6:2];
  assign writable = (word == 5'd2) | (word >= 5'd4 && word <= 5'd7);
  assign legal = (ahb_haddr[11:7] == 5'd0) && (ahb_haddr[6:0] <= 7'h4C) && (ahb_haddr[1:0] == 2'd0)
              && (ahb_hsize == 3'd2) && (writable | !ahb_hwrite);

  // Slave reset window. In the cycle after edge E, reset shows fabric_rst_n as it was at
  // edge E-1 and reset_history[k] as it was at edge E-2-k. An address phase at edge A is
  // refused if the pin was low at A or at any of the three edges before it, so that the
  // window runs to the third edge after the pin rises. At the address phase the pin is known
  // up to edge A-2, and in the second cycle of checking up to edge A itself.

  logic [2:0] reset_history;
  logic       reset_known;
  logic       reset_window;

  always_ff @(posedge clock) begin
    reset_history <= {reset_history[1:0], reset};
  end

  assign reset_known = reset | reset_history[0];
  assign reset_window = reset | (reset_history != 3'd0);
  assign refused = !legal | reset_known | core_down;

  // Data phase: two cycles of checking, then the request to the core

  logic check_first;
  logic check_second;
  logic check_fail;
  logic check_pass;
  logic pending;
  logic finish;
  logic cut_short;
  logic start_error;
  logic waiting;

  assign check_fail = check_second & (reset_window | core_down);
  assign check_pass = check_second & !(reset_window | core_down);

  // A reset of this slave ends a data phase in ERROR even when the core's answer arrives
  // with it; the core's reset does so unless the core has answered.
  assign finish = pending & request & acknowledge_synced & !reset;
  assign cut_short = pending & (reset | (core_reset_synced & !finish));
  assign start_error = (address_phase & refused) | check_fail | cut_short | (finish & error);
  assign waiting = (address_phase & !refused) | check_first | check_pass
                 | (pending & !finish & !cut_short);

  // The check flops are kept out of the reset so that every access that enters them is
  // answered; the reset shows in the window by the time they decide. A pending access that
  // the reset clears is answered by cut_short in the same edge.
  always_ff @(posedge clock) begin
    check_first <= address_phase & !refused;
    check_second <= check_first;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= check_pass | (pending & !finish & !cut_short);
    end
  end

  // Response flops, kept out of the reset so that every access taken is answered with both
  // cycles of ERROR, during the reset as well. Apart from that, hreadyout is high and hresp
  // low in the reset.
  always_ff @(posedge clock) begin
    ahb_hreadyout <= !(start_error | waiting);
    ahb_hresp <= start_error | (ahb_hresp & !ahb_hreadyout);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ahb_hrdata <= 32'd0;
    end else if (finish) begin
      ahb_hrdata <= read_data;
    end
  end

  // Request to the core

  logic raise;

  assign raise = pending & !request & !acknowledge_synced & !core_reset_synced;

  always_ff @(posedge clock) begin
    if (reset) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (acknowledge_synced | core_reset_synced) begin
      request <= 1'b0;
    end
  end

  // Held while the request is high, and never reset, so that a reset of this domain
  // does not change what the core may still be reading
  always_ff @(posedge clock) begin
    if (address_phase & !refused) begin
      address <= word;
      write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clock) begin
    if (raise & !reset) begin
      write_data <= ahb_hwdata;
    end
  end

endmodule
