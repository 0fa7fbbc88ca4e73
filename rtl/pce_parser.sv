// Configuration packet parser

module pce_parser
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_hold,
  input  logic        fab_peer_hold,
  input  logic        pkt_rx_valid,
  input  logic [31:0] pkt_rx_data,
  input  logic        pkt_rx_last,
  output logic        pkt_rx_ready,
  output logic        cfg_request,
  output logic        cfg_write,
  output logic [15:0] cfg_address,
  output logic [31:0] cfg_data,
  input  logic        cfg_acknowledge
);

  logic        acknowledge_synced;
  logic        reset_hold;
  logic        in_flight;
  logic        take;
  logic        expect_command;
  logic        writing;
  logic        discarding;
  logic [3:0]  operation;
  logic        send_read;
  logic        send_write;
  logic        send;
  logic        writing_next;
  logic        discarding_next;
  logic [15:0] write_address;

  // synchronize the acknowledge
  pce_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(cfg_acknowledge),
    .sync_out(acknowledge_synced)
  );

  // Sample the fabric reset as data, without a reset of its own. Every flop
  // that feeds the request toggle is then cleared synchronously, so a reset
  // edge never changes the toggle's input in mid-cycle.
  always_ff @(posedge clk) begin
    reset_hold <= ~rst_n;
  end

  // accept a word when nothing is in flight
  assign in_flight = cfg_request ^ acknowledge_synced;
  assign pkt_rx_ready = ~fab_hold & ~in_flight;
  assign take = pkt_rx_valid & pkt_rx_ready;

  // decode the word
  assign expect_command = ~writing & ~discarding;
  assign operation = pkt_rx_data[31:28];
  assign send_read = expect_command & (operation == OP_READ);
  assign send_write = writing;
  assign send = take & (send_read | send_write);

  // follow the packet
  always_comb begin
    writing_next = writing;
    discarding_next = discarding;
    if (take) begin
      if (pkt_rx_last) begin
        writing_next = 1'b0;
        discarding_next = 1'b0;
      end else if (expect_command) begin
        writing_next = (operation == OP_WRITE);
        discarding_next = (operation != OP_WRITE);
      end
    end
  end

  // Turn an open write packet into a discarded one while fab_hold is up.
  // Only a core reset gets here with a packet open, because the fabric reset
  // clears the state through reset_hold first.
  always_ff @(posedge clk) begin
    if (reset_hold) begin
      writing <= 1'b0;
      discarding <= 1'b0;
    end else if (fab_hold) begin
      writing <= 1'b0;
      discarding <= writing | discarding;
    end else begin
      writing <= writing_next;
      discarding <= discarding_next;
    end
  end

  // count the write addresses
  always_ff @(posedge clk) begin
    if (take & expect_command) begin
      write_address <= pkt_rx_data[15:0];
    end else if (send_write & take) begin
      write_address <= write_address + 16'd1;
    end
  end

  // toggle the request
  always_ff @(posedge clk) begin
    if (fab_hold & fab_peer_hold) begin
      cfg_request <= 1'b0;
    end else if (send) begin
      cfg_request <= ~cfg_request;
    end
  end

  // hold the payload until the acknowledge
  always_ff @(posedge clk) begin
    if (send) begin
      cfg_write <= send_write;
      if (send_write) begin
        cfg_address <= write_address;
        cfg_data <= pkt_rx_data;
      end else begin
        cfg_address <= pkt_rx_data[15:0];
        cfg_data <= {27'd0, pkt_rx_data[20:16]};
      end
    end
  end

endmodule
