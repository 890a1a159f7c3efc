module rx_decoder
  import a818_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [39:0]      aligned_word,
  input  logic             aligned_first,
  input  logic             rx_sync,
  input  logic             link_rx_enable,
  output logic             check_first,
  output logic             check_comma,
  output logic             check_code_error,
  output logic             check_disparity_error,
  output logic             write_valid,
  output logic [35:0]      write_word,
  output rx_link_events_t  rx_link_events
);

  // sub-block tables: value, valid at negative and positive running disparity, flags
  typedef struct packed {
    logic [4:0] value;
    logic       negative;
    logic       positive;
    logic       special;
  } six_code_t;

  typedef struct packed {
    logic [2:0] value;
    logic       negative;
    logic       positive;
    logic       primary;
    logic       alternate;
  } four_code_t;

  localparam logic [1:0] NEGATIVE = 2'b10;
  localparam logic [1:0] POSITIVE = 2'b01;
  localparam logic [1:0] BOTH = 2'b11;
  localparam logic [1:0] PLAIN = 2'b00;
  localparam logic [1:0] PRIMARY = 2'b10;
  localparam logic [1:0] ALTERNATE = 2'b01;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D21_3 = 8'h75;
  localparam logic [7:0] D21_4 = 8'h95;
  localparam logic [7:0] D21_5 = 8'hB5;
  localparam logic [7:0] D21_6 = 8'hD5;
  localparam logic [7:0] D21_7 = 8'hF5;
  localparam logic [7:0] D22_1 = 8'h36;
  localparam logic [7:0] D22_2 = 8'h56;

  // code bits abcdei, a in the msb
  function automatic six_code_t decode_six(input logic [5:0] code);
    case (code)
      6'b100111: return {5'd0, NEGATIVE, 1'b0};
      6'b011000: return {5'd0, POSITIVE, 1'b0};
      6'b011101: return {5'd1, NEGATIVE, 1'b0};
      6'b100010: return {5'd1, POSITIVE, 1'b0};
      6'b101101: return {5'd2, NEGATIVE, 1'b0};
      6'b010010: return {5'd2, POSITIVE, 1'b0};
      6'b110001: return {5'd3, BOTH, 1'b0};
      6'b110101: return {5'd4, NEGATIVE, 1'b0};
      6'b001010: return {5'd4, POSITIVE, 1'b0};
      6'b101001: return {5'd5, BOTH, 1'b0};
      6'b011001: return {5'd6, BOTH, 1'b0};
      6'b111000: return {5'd7, NEGATIVE, 1'b0};
      6'b000111: return {5'd7, POSITIVE, 1'b0};
      6'b111001: return {5'd8, NEGATIVE, 1'b0};
      6'b000110: return {5'd8, POSITIVE, 1'b0};
      6'b100101: return {5'd9, BOTH, 1'b0};
      6'b010101: return {5'd10, BOTH, 1'b0};
      6'b110100: return {5'd11, BOTH, 1'b0};
      6'b001101: return {5'd12, BOTH, 1'b0};
      6'b101100: return {5'd13, BOTH, 1'b0};
      6'b011100: return {5'd14, BOTH, 1'b0};
      6'b010111: return {5'd15, NEGATIVE, 1'b0};
      6'b101000: return {5'd15, POSITIVE, 1'b0};
      6'b011011: return {5'd16, NEGATIVE, 1'b0};
      6'b100100: return {5'd16, POSITIVE, 1'b0};
      6'b100011: return {5'd17, BOTH, 1'b0};
      6'b010011: return {5'd18, BOTH, 1'b0};
      6'b110010: return {5'd19, BOTH, 1'b0};
      6'b001011: return {5'd20, BOTH, 1'b0};
      6'b101010: return {5'd21, BOTH, 1'b0};
      6'b011010: return {5'd22, BOTH, 1'b0};
      6'b111010: return {5'd23, NEGATIVE, 1'b0};
      6'b000101: return {5'd23, POSITIVE, 1'b0};
      6'b110011: return {5'd24, NEGATIVE, 1'b0};
      6'b001100: return {5'd24, POSITIVE, 1'b0};
      6'b100110: return {5'd25, BOTH, 1'b0};
      6'b010110: return {5'd26, BOTH, 1'b0};
      6'b110110: return {5'd27, NEGATIVE, 1'b0};
      6'b001001: return {5'd27, POSITIVE, 1'b0};
      6'b001110: return {5'd28, BOTH, 1'b0};
      6'b101110: return {5'd29, NEGATIVE, 1'b0};
      6'b010001: return {5'd29, POSITIVE, 1'b0};
      6'b011110: return {5'd30, NEGATIVE, 1'b0};
      6'b100001: return {5'd30, POSITIVE, 1'b0};
      6'b101011: return {5'd31, NEGATIVE, 1'b0};
      6'b010100: return {5'd31, POSITIVE, 1'b0};
      6'b001111: return {5'd28, NEGATIVE, 1'b1};
      6'b110000: return {5'd28, POSITIVE, 1'b1};
      default: return '0;
    endcase
  endfunction

  // code bits fghj, f in the msb
  function automatic four_code_t decode_four(input logic [3:0] code);
    case (code)
      4'b1011: return {3'd0, NEGATIVE, PLAIN};
      4'b0100: return {3'd0, POSITIVE, PLAIN};
      4'b1001: return {3'd1, BOTH, PLAIN};
      4'b0101: return {3'd2, BOTH, PLAIN};
      4'b1100: return {3'd3, NEGATIVE, PLAIN};
      4'b0011: return {3'd3, POSITIVE, PLAIN};
      4'b1101: return {3'd4, NEGATIVE, PLAIN};
      4'b0010: return {3'd4, POSITIVE, PLAIN};
      4'b1010: return {3'd5, BOTH, PLAIN};
      4'b0110: return {3'd6, BOTH, PLAIN};
      4'b1110: return {3'd7, NEGATIVE, PRIMARY};
      4'b0001: return {3'd7, POSITIVE, PRIMARY};
      4'b0111: return {3'd7, NEGATIVE, ALTERNATE};
      4'b1000: return {3'd7, POSITIVE, ALTERNATE};
      default: return '0;
    endcase
  endfunction

  logic [3:0][7:0] char_byte_next;
  logic [3:0]      char_special_next;
  logic [3:0]      char_valid_negative_next;
  logic [3:0]      char_valid_positive_next;
  logic [3:0]      char_end_negative_next;
  logic [3:0]      char_end_positive_next;
  logic [3:0][7:0] char_byte;
  logic [3:0]      char_special;
  logic [3:0]      char_valid_negative;
  logic [3:0]      char_valid_positive;
  logic [3:0]      char_end_negative;
  logic [3:0]      char_end_positive;
  logic            char_first;

  // per character, both starting disparities at once
  for (genvar k = 0; k < 4; k++) begin : g_character
    logic [9:0]  code;
    logic [5:0]  six_bits;
    logic [3:0]  four_bits;
    six_code_t   six;
    four_code_t  four;
    logic [2:0]  six_ones;
    logic [2:0]  four_ones;
    logic        six_plus;
    logic        six_minus;
    logic        four_plus;
    logic        four_minus;
    logic        middle_negative;
    logic        middle_positive;
    logic        four_ok_negative;
    logic        four_ok_positive;
    logic        low_alternate;
    logic        high_alternate;
    logic        special_seven;
    logic        alternate_negative;
    logic        alternate_positive;
    logic        seven_ok_negative;
    logic        seven_ok_positive;
    logic        swap_seven;

    assign code = aligned_word[10*k +: 10];
    assign six_bits = {code[0], code[1], code[2], code[3], code[4], code[5]};
    assign four_bits = {code[6], code[7], code[8], code[9]};
    assign six = decode_six(six_bits);
    assign four = decode_four(four_bits);

    // running disparity after each sub-block, from its own bits
    assign six_ones = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
    assign four_ones = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);
    assign six_plus = (six_ones > 3'd3) || (six_bits == 6'b000111);
    assign six_minus = (six_ones < 3'd3) || (six_bits == 6'b111000);
    assign four_plus = (four_ones > 3'd2) || (four_bits == 4'b0011);
    assign four_minus = (four_ones < 3'd2) || (four_bits == 4'b1100);
    assign middle_negative = six_plus;
    assign middle_positive = !six_minus;
    assign char_end_negative_next[k] = middle_negative ? !four_minus : four_plus;
    assign char_end_positive_next[k] = middle_positive ? !four_minus : four_plus;

    // D.x.A7 replaces D.x.P7 after x = 17, 18, 20 at negative and x = 11, 13, 14 at positive disparity
    assign low_alternate = (six.value == 5'd17) || (six.value == 5'd18) || (six.value == 5'd20);
    assign high_alternate = (six.value == 5'd11) || (six.value == 5'd13) || (six.value == 5'd14);
    assign special_seven = (six.value == 5'd23) || (six.value == 5'd27) || (six.value == 5'd29) || (six.value == 5'd30);
    assign alternate_negative = middle_negative ? high_alternate : low_alternate;
    assign alternate_positive = middle_positive ? high_alternate : low_alternate;
    assign seven_ok_negative = six.special ? !four.primary : (four.primary ? !alternate_negative : (!four.alternate || alternate_negative || special_seven));
    assign seven_ok_positive = six.special ? !four.primary : (four.primary ? !alternate_positive : (!four.alternate || alternate_positive || special_seven));
    assign four_ok_negative = middle_negative ? four.positive : four.negative;
    assign four_ok_positive = middle_positive ? four.positive : four.negative;
    assign char_valid_negative_next[k] = six.negative && four_ok_negative && seven_ok_negative;
    assign char_valid_positive_next[k] = six.positive && four_ok_positive && seven_ok_positive;

    // K28.y at positive disparity is the complement of its negative form, which
    // swaps the 4b codes of y = 1 and 6, and of y = 2 and 5
    assign swap_seven = six.special && six.positive && (four.value[0] ^ four.value[1]);
    assign char_special_next[k] = six.special || (four.alternate && special_seven);
    assign char_byte_next[k] = {swap_seven ? ~four.value : four.value, six.value};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      char_byte <= '0;
      char_special <= '0;
      char_valid_negative <= '0;
      char_valid_positive <= '0;
      char_end_negative <= '0;
      char_end_positive <= '0;
      char_first <= 1'b0;
    end else begin
      char_byte <= char_byte_next;
      char_special <= char_special_next;
      char_valid_negative <= char_valid_negative_next;
      char_valid_positive <= char_valid_positive_next;
      char_end_negative <= char_end_negative_next;
      char_end_positive <= char_end_positive_next;
      char_first <= aligned_first;
    end
  end

  // running disparity chain
  logic [4:0]  disparity;
  logic [3:0]  code_error_next;
  logic [3:0]  disparity_error_next;
  logic        running_disparity;
  logic [31:0] decoded_data;
  logic [3:0]  decoded_special;
  logic [3:0]  decoded_code_error;
  logic [3:0]  decoded_disparity_error;
  logic        decoded_first;

  assign disparity[0] = running_disparity;

  for (genvar k = 0; k < 4; k++) begin : g_disparity
    assign disparity[k+1] = disparity[k] ? char_end_positive[k] : char_end_negative[k];
    assign code_error_next[k] = !char_valid_negative[k] && !char_valid_positive[k];
    assign disparity_error_next[k] = !code_error_next[k] && !(disparity[k] ? char_valid_positive[k] : char_valid_negative[k]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_disparity <= 1'b0;
      decoded_data <= '0;
      decoded_special <= '0;
      decoded_code_error <= '0;
      decoded_disparity_error <= '0;
      decoded_first <= 1'b0;
    end else begin
      running_disparity <= disparity[4];
      decoded_data <= {char_byte[0], char_byte[1], char_byte[2], char_byte[3]};
      decoded_special <= char_special;
      decoded_code_error <= code_error_next;
      decoded_disparity_error <= disparity_error_next;
      decoded_first <= char_first;
    end
  end

  // ordered sets, which need K28.5 in character 0 alone and no code error
  logic ordered;
  logic lead_negative;
  logic lead_positive;
  logic lead_either;
  logic found_idle;
  logic found_sofi;
  logic found_sofn;
  logic found_eofn;
  logic found_eoft;
  logic found_eofa;
  logic found_unknown;
  logic [2:0] code_error_count;
  logic [2:0] disparity_error_count;
  logic sync_last;

  assign ordered = (decoded_special == 4'b0001) && (decoded_data[31:24] == K28_5) && !(|decoded_code_error);
  assign lead_negative = decoded_data[23:16] == D21_4;
  assign lead_positive = decoded_data[23:16] == D21_5;
  assign lead_either = lead_negative || lead_positive;
  assign found_idle = ordered && lead_negative && (decoded_data[15:0] == {D21_5, D21_5});
  assign found_sofi = ordered && lead_positive && (decoded_data[15:0] == {D22_2, D22_2});
  assign found_sofn = ordered && lead_positive && (decoded_data[15:0] == {D22_1, D22_1});
  assign found_eofn = ordered && lead_either && (decoded_data[15:0] == {D21_6, D21_6});
  assign found_eoft = ordered && lead_either && (decoded_data[15:0] == {D21_3, D21_3});
  assign found_eofa = ordered && lead_either && (decoded_data[15:0] == {D21_7, D21_7});
  assign found_unknown = (|decoded_special) && !(found_idle || found_sofi || found_sofn || found_eofn || found_eoft || found_eofa);
  assign code_error_count = 3'(decoded_code_error[0]) + 3'(decoded_code_error[1]) + 3'(decoded_code_error[2]) + 3'(decoded_code_error[3]);
  assign disparity_error_count = 3'(decoded_disparity_error[0]) + 3'(decoded_disparity_error[1]) + 3'(decoded_disparity_error[2]) + 3'(decoded_disparity_error[3]);

  // a comma out of character 0 means the alignment slipped by whole characters
  logic        misplaced_comma;

  assign misplaced_comma = (decoded_special[1] && (decoded_data[23:16] == K28_5)) || (decoded_special[2] && (decoded_data[15:8] == K28_5)) || (decoded_special[3] && (decoded_data[7:0] == K28_5));

  logic [31:0] word_data;
  logic        word_error;
  logic        set_idle;
  logic        set_sofi;
  logic        set_sofn;
  logic        set_eofn;
  logic        set_eoft;
  logic        set_eofa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_error <= 1'b0;
      set_idle <= 1'b0;
      set_sofi <= 1'b0;
      set_sofn <= 1'b0;
      set_eofn <= 1'b0;
      set_eoft <= 1'b0;
      set_eofa <= 1'b0;
      check_first <= 1'b0;
      check_comma <= 1'b0;
      check_code_error <= 1'b0;
      check_disparity_error <= 1'b0;
      rx_link_events <= '0;
      sync_last <= 1'b0;
    end else begin
      word_data <= decoded_data;
      word_error <= (|decoded_code_error) || (|decoded_disparity_error) || found_unknown;
      set_idle <= found_idle;
      set_sofi <= found_sofi;
      set_sofn <= found_sofn;
      set_eofn <= found_eofn;
      set_eoft <= found_eoft;
      set_eofa <= found_eofa;
      check_first <= decoded_first;
      check_comma <= decoded_special[0] && (decoded_data[31:24] == K28_5) && !decoded_code_error[0];
      check_code_error <= (|decoded_code_error) || misplaced_comma;
      check_disparity_error <= |decoded_disparity_error;
      rx_link_events.code_errors <= rx_sync ? code_error_count : 3'd0;
      rx_link_events.disparity_errors <= rx_sync ? disparity_error_count : 3'd0;
      rx_link_events.sync_loss <= sync_last && !rx_sync;
      sync_last <= rx_sync;
    end
  end

  // frame delimiting
  logic       pass;
  logic       in_frame;
  logic       frame_next;
  logic       write_next;
  logic [2:0] kind_next;

  assign pass = rx_sync && link_rx_enable;

  always_comb begin
    frame_next = in_frame;
    write_next = 1'b0;
    kind_next = RX_KIND_DATA;
    if (!in_frame) begin
      if (pass && (set_sofi || set_sofn)) begin
        frame_next = 1'b1;
        write_next = 1'b1;
        kind_next = set_sofi ? RX_KIND_SOFI : RX_KIND_SOFN;
      end
    end else if (!pass || set_idle || set_sofi || set_sofn || set_eofa) begin
      frame_next = 1'b0;
      write_next = 1'b1;
      kind_next = RX_KIND_ABORT;
    end else if (set_eofn || set_eoft) begin
      frame_next = 1'b0;
      write_next = 1'b1;
      kind_next = set_eofn ? RX_KIND_EOFN : RX_KIND_EOFT;
    end else begin
      write_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      write_valid <= 1'b0;
      write_word <= '0;
    end else begin
      in_frame <= frame_next;
      write_valid <= write_next;
      write_word <= {kind_next, word_error, word_data};
    end
  end

endmodule
