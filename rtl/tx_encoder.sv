module tx_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  fifo_count,
  input  logic [33:0] fifo_word,
  output logic        fifo_pop,
  output logic [39:0] ser_tx_data,
  output logic        abort,
  output logic        busy
);

  import a818_pkg::*;

  localparam logic [31:0] IDLE_WORD = 32'hBC95B5B5;
  localparam logic [31:0] EOFA_WORD = 32'hBC95F5F5;
  localparam logic [7:0]  D21_7 = 8'hF5;

  // 5b/6b and 3b/4b codes for negative disparity, bits in order abcdei and fghj
  function automatic logic [5:0] code6_negative(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic code6_unbalanced(input logic [4:0] x);
    case (x)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [3:0] code4_negative(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // one character as abcdeifghj for a running disparity (1 = positive)
  function automatic logic [9:0] encode(input logic [7:0] value, input logic k, input logic positive);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic       alternate;
    x = value[4:0];
    y = value[7:5];
    six = code6_negative(x);
    if (positive & (code6_unbalanced(x) | (x == 5'd7))) begin
      six = ~six;
    end
    middle = positive ^ code6_unbalanced(x);
    alternate = middle ? (x == 5'd11) | (x == 5'd13) | (x == 5'd14) : (x == 5'd17) | (x == 5'd18) | (x == 5'd20);
    four = code4_negative(y, alternate);
    if (middle & ((y == 3'd0) | (y == 3'd3) | (y == 3'd4) | (y == 3'd7))) begin
      four = ~four;
    end
    // only K28.5 is sent
    if (k) begin
      return positive ? 10'b1100000101 : 10'b0011111010;
    end
    return {six, four};
  endfunction

  function automatic logic flips(input logic [7:0] value, input logic k);
    logic four_unbalanced;
    four_unbalanced = (value[7:5] == 3'd0) | (value[7:5] == 3'd4) | (value[7:5] == 3'd7);
    return k | (code6_unbalanced(value[4:0]) ^ four_unbalanced);
  endfunction

  logic        in_frame;
  logic        discarding;
  logic [2:0]  gap;
  logic        primed;
  logic        available;
  logic [1:0]  head_kind;
  logic        head_is_sof;
  logic        head_is_eof;
  logic        start_frame;
  logic [31:0] issue_data;
  logic        issue_k;
  logic        issue_eof;
  logic        issue_abort;
  logic        underrun;

  logic [31:0] word_data;
  logic        word_k;
  logic        word_eof;

  logic [9:0]  code_negative [4];
  logic [9:0]  code_positive [4];
  logic [3:0]  code_flips;
  logic [9:0]  alternate_negative;
  logic [9:0]  alternate_positive;
  logic        alternate_flips;
  logic        code_eof;

  logic        disparity;
  logic [4:0]  chain;
  logic        use_alternate;
  logic [9:0]  character [4];

  // word selection
  // Outside a frame any word ahead of an SOF is dropped, which clears the tail
  // of a frame cut by a reset of either side.
  assign available = fifo_count != 5'd0;
  assign head_kind = fifo_word[33:32];
  assign head_is_sof = head_kind == TX_KIND_SOF;
  assign head_is_eof = head_kind == TX_KIND_EOF;
  assign start_frame = !in_frame & !discarding & (gap == 3'd0) & available & head_is_sof & (fifo_count >= 5'd8);
  assign underrun = in_frame & !available;

  always_comb begin
    fifo_pop = 1'b0;
    issue_data = IDLE_WORD;
    issue_k = 1'b1;
    issue_eof = 1'b0;
    issue_abort = 1'b0;
    if (in_frame) begin
      if (available) begin
        fifo_pop = 1'b1;
        issue_data = fifo_word[31:0];
        issue_k = head_kind != TX_KIND_DATA;
        issue_eof = head_is_eof;
        issue_abort = head_is_eof & (fifo_word[15:8] == D21_7);
      end else begin
        issue_data = EOFA_WORD;
        issue_eof = 1'b1;
        issue_abort = 1'b1;
      end
    end else if (discarding) begin
      fifo_pop = available & !head_is_sof;
    end else if (start_frame) begin
      fifo_pop = 1'b1;
      issue_data = fifo_word[31:0];
    end else if (available & !head_is_sof) begin
      fifo_pop = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discarding <= 1'b0;
      gap <= '0;
      primed <= 1'b0;
      word_data <= IDLE_WORD;
      word_k <= 1'b1;
      word_eof <= 1'b0;
      abort <= 1'b0;
    end else begin
      primed <= 1'b1;
      if (in_frame & issue_eof) begin
        in_frame <= 1'b0;
        gap <= 3'd6;
      end else if (start_frame) begin
        in_frame <= 1'b1;
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end
      if (underrun) begin
        discarding <= 1'b1;
      end else if (discarding & available & (head_kind != TX_KIND_DATA)) begin
        discarding <= 1'b0;
      end
      word_data <= issue_data;
      word_k <= issue_k;
      word_eof <= issue_eof;
      abort <= issue_abort;
    end
  end

  // codes for both disparities
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        code_negative[i] <= encode(IDLE_WORD[31 - 8 * i -: 8], i == 0, 1'b0);
        code_positive[i] <= encode(IDLE_WORD[31 - 8 * i -: 8], i == 0, 1'b1);
      end
      code_flips <= 4'b0011;
      alternate_negative <= '0;
      alternate_positive <= '0;
      alternate_flips <= 1'b0;
      code_eof <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        code_negative[i] <= encode(word_data[31 - 8 * i -: 8], word_k & (i == 0), 1'b0);
        code_positive[i] <= encode(word_data[31 - 8 * i -: 8], word_k & (i == 0), 1'b1);
        code_flips[i] <= flips(word_data[31 - 8 * i -: 8], word_k & (i == 0));
      end
      alternate_negative <= encode(word_data[23:16] | 8'h20, 1'b0, 1'b0);
      alternate_positive <= encode(word_data[23:16] | 8'h20, 1'b0, 1'b1);
      alternate_flips <= flips(word_data[23:16] | 8'h20, 1'b0);
      code_eof <= word_eof;
    end
  end

  // disparity chain
  // An EOF takes D21.5 in character 1 when the disparity before its K28.5 is
  // positive, which leaves the disparity negative after the EOF.
  assign use_alternate = code_eof & disparity;
  assign chain[0] = disparity;
  assign character[0] = chain[0] ? code_positive[0] : code_negative[0];
  assign chain[1] = chain[0] ^ code_flips[0];
  assign character[1] = use_alternate ? (chain[1] ? alternate_positive : alternate_negative) : (chain[1] ? code_positive[1] : code_negative[1]);
  assign chain[2] = chain[1] ^ (use_alternate ? alternate_flips : code_flips[1]);
  assign character[2] = chain[2] ? code_positive[2] : code_negative[2];
  assign chain[3] = chain[2] ^ code_flips[2];
  assign character[3] = chain[3] ? code_positive[3] : code_negative[3];
  assign chain[4] = chain[3] ^ code_flips[3];

  // output register, code bit a of character k in bit 10k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      ser_tx_data <= '0;
    end else begin
      disparity <= chain[4];
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 10; b++) begin
          ser_tx_data[10 * k + b] <= character[k][9 - b];
        end
      end
    end
  end

  assign busy = in_frame | discarding | (gap != 3'd0) | !primed;

endmodule
