module rx_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] ser_rx_data,
  input  logic        check_first,
  input  logic        check_comma,
  input  logic        check_code_error,
  input  logic        check_disparity_error,
  output logic [39:0] aligned_word,
  output logic        aligned_first,
  output logic        rx_sync
);

  typedef enum logic [1:0] {
    HUNT,
    WAIT,
    ACQUIRE,
    LOCKED
  } state_t;

  logic [39:0] received [4];
  logic [79:0] search_window;
  logic [39:0] comma_match;
  logic [39:0] comma_hit;
  logic        position_found;
  logic [5:0]  position_next;
  logic        comma_found;
  logic [5:0]  comma_position;
  logic [79:0] shift_window;
  logic [39:0] shifted;
  logic [5:0]  shift;
  state_t      state;
  logic [5:0]  offset;
  logic        load;
  logic        comma_elsewhere;
  logic        counting;
  logic [1:0]  comma_count;
  logic [1:0]  count_base;
  logic        word_error;
  logic [15:0] error_history;
  logic [4:0]  error_count;
  logic [4:0]  error_count_next;

  // port register and word delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received[0] <= '0;
      received[1] <= '0;
      received[2] <= '0;
      received[3] <= '0;
    end else begin
      received[0] <= ser_rx_data;
      received[1] <= received[0];
      received[2] <= received[1];
      received[3] <= received[2];
    end
  end

  // comma at each of the 40 positions, the later word in the upper half
  assign search_window = {received[0], received[1]};

  always_comb begin
    for (int p = 0; p < 40; p++) begin
      comma_match[p] = (search_window[p +: 7] == 7'b1111100) || (search_window[p +: 7] == 7'b0000011);
    end
  end

  // lowest position wins
  always_comb begin
    position_next = '0;
    for (int p = 39; p >= 0; p--) begin
      if (comma_hit[p]) begin
        position_next = 6'(p);
      end
    end
  end

  assign position_found = |comma_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comma_hit <= '0;
      comma_found <= 1'b0;
      comma_position <= '0;
    end else begin
      comma_hit <= comma_match;
      comma_found <= position_found;
      comma_position <= position_next;
    end
  end

  // word shift
  assign load = (state == HUNT) && comma_found;
  assign shift = load ? comma_position : offset;
  assign shift_window = {received[2], received[3]};
  assign shifted = 40'(shift_window >> shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_word <= '0;
      aligned_first <= 1'b0;
    end else begin
      aligned_word <= shifted;
      aligned_first <= load;
    end
  end

  // acquisition and loss
  // The decoder returns the result of every word in order. The first word at a
  // new offset carries a marker, and the results before it are ignored.
  assign comma_elsewhere = comma_found && (comma_position != offset);
  assign counting = ((state == WAIT) && check_first) || (state == ACQUIRE);
  assign count_base = (state == WAIT) ? 2'd0 : comma_count;
  assign word_error = check_code_error || check_disparity_error;
  assign error_count_next = error_count + 5'(word_error) - 5'(error_history[15]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      offset <= '0;
      comma_count <= '0;
      error_history <= '0;
      error_count <= '0;
      rx_sync <= 1'b0;
    end else if (load) begin
      state <= WAIT;
      offset <= comma_position;
    end else if (counting) begin
      if (((state == ACQUIRE) && comma_elsewhere) || check_code_error) begin
        state <= HUNT;
      end else if (check_comma && (count_base == 2'd2)) begin
        state <= LOCKED;
        error_history <= '0;
        error_count <= '0;
        rx_sync <= 1'b1;
      end else begin
        state <= ACQUIRE;
        comma_count <= count_base + 2'(check_comma);
      end
    end else if (state == LOCKED) begin
      error_history <= {error_history[14:0], word_error};
      error_count <= error_count_next;
      if (error_count_next >= 5'd4) begin
        state <= HUNT;
        rx_sync <= 1'b0;
      end
    end
  end

endmodule
