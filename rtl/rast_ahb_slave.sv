module rast_ahb_slave
  import rast_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic access_request,
  output logic access_write,
  output logic [2:0] access_register,
  output logic [1:0] access_write_data,
  input  logic access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic core_active,
  output logic ahb_active
);

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    SETUP,
    REQUEST
  } state_t;

  state_t state;
  logic acknowledge_seen;
  logic core_active_seen;
  logic transfer;
  logic mapped;
  logic refused;
  logic accept_access;
  logic accept_error;
  logic abort;
  logic complete;
  logic address_clk;
  logic write_data_clk;
  logic read_data_clk;
  logic response_owed;

  // followed through hresetn as well, so that a transfer right after it sees the true core state
  rast_sync #(
    .WIDTH(2)
  ) u_response_sync (
    .clk(hclk),
    .data_in({core_active, access_acknowledge}),
    .data_out({core_active_seen, acknowledge_seen})
  );

  always_ff @(posedge hclk)
    if (!hresetn)
      ahb_active <= 1'b0;
    else
      ahb_active <= 1'b1;

  // address phase
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready && state == IDLE;
  assign mapped = ahb_haddr[7:5] == 3'd0 && ahb_haddr[4:2] <= REG_PRIMITIVES[4:2];
  assign refused = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !mapped || (ahb_hwrite && ahb_haddr[4:2] != REG_CONTROL[4:2]) || !core_active_seen;
  assign accept_access = transfer && !refused;
  assign accept_error = transfer && refused;

  // data phase
  assign abort = (state == SETUP || state == REQUEST) && !core_active_seen;
  assign complete = state == REQUEST && acknowledge_seen && core_active_seen;

  always_ff @(posedge hclk)
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_error) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept_access) begin
            state <= SETUP;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        SETUP: begin
          if (abort) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= REQUEST;
            access_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (abort) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
            access_request <= 1'b0;
          end else if (complete) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            access_request <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end

  // held fields, stable while the request is high
  rast_clock_gate u_address_gate (
    .clk(hclk),
    .enable(accept_access),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_write <= ahb_hwrite;
    access_register <= ahb_haddr[4:2];
  end

  rast_clock_gate u_write_data_gate (
    .clk(hclk),
    .enable(state == SETUP && access_write),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk)
    access_write_data <= ahb_hwdata[1:0];

  rast_clock_gate u_read_data_gate (
    .clk(hclk),
    .enable(complete && !access_write),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    ahb_hrdata <= access_read_data;

  // checks, an open data phase as the bus sees it
  always_ff @(posedge hclk)
    if (!hresetn)
      response_owed <= 1'b0;
    else if (ahb_hready)
      response_owed <= ahb_hsel && ahb_htrans[1];

`ifndef SYNTHESIS
  // no assertion judges the state before the first reset, which a random start can fill with anything.
  // checks start one edge after the first reset edge, because disable iff reads current values and
  // would otherwise judge, at that edge, the random state sampled before it
  logic reset_seen;
  logic reset_done;

  initial begin
    reset_seen = 1'b0;
    reset_done = 1'b0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen <= 1'b1;
    end
    reset_done <= reset_seen;
  end

  error_owed: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1 || !reset_done)
    ahb_hresp |-> response_owed);

  completion_owed: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1 || !reset_done)
    complete |-> response_owed);

  no_second_response: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1 || !reset_done)
    !response_owed |-> ahb_hreadyout && !ahb_hresp);

  error_two_cycles: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1 || !reset_done)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout);
`endif

endmodule
