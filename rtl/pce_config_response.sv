// Read response buffer

module pce_config_response
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        word_write,
  input  logic [4:0]  word_index,
  input  logic [31:0] word_data,
  input  logic [4:0]  entry_index,
  input  logic [4:0]  count_minus_one,
  input  logic [15:0] start_address,
  output logic [63:0] entry_data
);

  logic [31:0] data_words [READ_MAX_WORDS];
  logic [31:0] header;
  logic [31:0] trailer;
  logic [5:0]  last_data;
  logic [5:0]  low_word;
  logic [5:0]  high_word;
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic [31:0] low_result;
  logic [31:0] high_result;

  // store the data words, one gate each
  for (genvar k = 0; k < READ_MAX_WORDS; k++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word_value;
    logic [31:0] word_next;

    assign word_enable = word_write & (word_index == 5'(k));

    pce_clock_gate u_word_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_comb begin
      word_next = word_value;
      if (word_write && word_index == 5'(k)) begin
        word_next = word_data;
      end
    end

    word_open : assert property (@(posedge clk)
      word_next != word_value |-> word_enable);

    always_ff @(posedge word_clk) begin
      word_value <= word_next;
    end

    assign data_words[k] = word_value;
  end

  // form the header and trailer
  assign header = {TYPE_READ, 4'd0, 8'(count_minus_one) + 8'd3, start_address};
  assign trailer = {16'd0, start_address};

  // Pair data words 2k - 1 and 2k in entry k, because word w of the packet
  // is data word w - 1.
  assign last_data = {1'b0, count_minus_one};
  assign low_word = {entry_index, 1'b0};
  assign high_word = {entry_index, 1'b1};
  assign low_data = data_words[{entry_index[3:0] - 4'd1, 1'b1}];
  assign high_data = data_words[{entry_index[3:0], 1'b0}];

  // place header, data, trailer and padding
  always_comb begin
    if (entry_index == 5'd0) begin
      low_result = header;
    end else if (low_word <= last_data + 6'd1) begin
      low_result = low_data;
    end else begin
      low_result = trailer;
    end
    if (high_word <= last_data + 6'd1) begin
      high_result = high_data;
    end else if (high_word == last_data + 6'd2) begin
      high_result = trailer;
    end else begin
      high_result = '0;
    end
  end

  assign entry_data = {high_result, low_result};

endmodule
