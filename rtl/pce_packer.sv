// Result packer

module pce_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fab_hold,
  input  logic [8:0]  fab_queue_count,
  input  logic        fab_queue_valid,
  input  logic [63:0] fab_queue_data,
  output logic        fab_queue_take,
  output logic        pkt_tx_valid,
  output logic [31:0] pkt_tx_data,
  output logic        pkt_tx_last,
  input  logic        pkt_tx_ready
);

  logic [7:0]  remaining;
  logic        upper_next;
  logic        aborting;
  logic [31:0] upper_word;
  logic [15:0] header_tag;

  logic [7:0]  header_words;
  logic [8:0]  header_entries;
  logic        sending;
  logic        filling;
  logic        slot_free;
  logic        start;
  logic        load_lower;
  logic        load_upper;
  logic        load_fill;
  logic        load;
  logic [7:0]  remaining_left;
  logic        load_last;
  logic [31:0] trailer;
  logic [31:0] next_word;

  // next values
  logic [7:0]  remaining_next;
  logic        upper_next_state;
  logic [31:0] upper_word_next;
  logic [15:0] header_tag_next;

  // clock gates
  logic        remaining_gate_enable;
  logic        upper_gate_enable;
  logic        header_gate_enable;
  logic        remaining_clk;
  logic        upper_clk;
  logic        header_clk;

  // packet length from the header entry
  assign header_words = fab_queue_data[23:16];
  assign header_entries = ({1'b0, header_words} + 9'd1) >> 1;

  // A packet is in progress while words remain to be loaded behind the one on the link.
  assign sending = remaining != 8'd0;
  assign filling = aborting | fab_hold;
  assign slot_free = ~pkt_tx_valid | pkt_tx_ready;

  // Start only once the whole packet is in the queue, so that it never waits for the core.
  assign start = slot_free & ~sending & fab_queue_valid & (fab_queue_count >= header_entries);

  // Take an entry with its lower word and keep the upper word for the next cycle. Once a packet
  // has started, each entry is shown by the time its lower word is due, because the whole packet
  // was in the queue at the start.
  assign load = start | (slot_free & sending);
  assign load_lower = start | (slot_free & sending & ~filling & ~upper_next);
  assign load_upper = slot_free & sending & ~filling & upper_next;
  assign load_fill = slot_free & sending & filling;
  assign fab_queue_take = load_lower;

  // count the words still to load
  always_comb begin
    if (sending) begin
      remaining_left = remaining - 8'd1;
    end else begin
      remaining_left = header_words - 8'd1;
    end
  end

  assign load_last = remaining_left == 8'd0;

  // select the word
  assign trailer = {1'b1, 15'd0, header_tag};
  assign next_word = ({32{load_lower}} & fab_queue_data[31:0])
                   | ({32{load_upper}} & upper_word)
                   | ({32{load_fill & load_last}} & trailer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_tx_valid <= 1'b0;
      pkt_tx_last <= 1'b0;
      aborting <= 1'b0;
    end else begin
      if (slot_free) begin
        pkt_tx_valid <= load;
        pkt_tx_last <= load & load_last;
      end
      aborting <= sending & filling & ~(load & load_last);
    end
  end

  // The link's data flops stay on the free clock, so that the pins keep
  // their clock-to-output timing.
  always_ff @(posedge clk) begin
    if (load) begin
      pkt_tx_data <= next_word;
    end
  end

  // step the count and the word half
  always_comb begin
    remaining_next = remaining;
    upper_next_state = upper_next;
    if (load) begin
      remaining_next = remaining_left;
      upper_next_state = ~sending | ~upper_next;
    end
  end

  assign remaining_gate_enable = load;

  pce_clock_gate u_remaining_gate (
    .clk(clk),
    .enable(remaining_gate_enable),
    .test_enable(scan_en),
    .gated_clk(remaining_clk)
  );

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 8'd0;
      upper_next <= 1'b0;
    end else begin
      remaining <= remaining_next;
      upper_next <= upper_next_state;
    end
  end

  remaining_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    {remaining_next, upper_next_state} != {remaining, upper_next} |-> remaining_gate_enable);

  // keep the upper word of the entry
  always_comb begin
    upper_word_next = upper_word;
    if (load_lower) begin
      upper_word_next = fab_queue_data[63:32];
    end
  end

  assign upper_gate_enable = load_lower;

  pce_clock_gate u_upper_gate (
    .clk(clk),
    .enable(upper_gate_enable),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_word <= upper_word_next;
  end

  upper_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    upper_word_next != upper_word |-> upper_gate_enable);

  // keep the header's tag for the trailer
  always_comb begin
    header_tag_next = header_tag;
    if (start) begin
      header_tag_next = fab_queue_data[15:0];
    end
  end

  assign header_gate_enable = start;

  pce_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_gate_enable),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_tag <= header_tag_next;
  end

  header_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    header_tag_next != header_tag |-> header_gate_enable);

endmodule
