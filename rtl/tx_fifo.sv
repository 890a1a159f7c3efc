module tx_fifo (
  input  logic        core_clk,
  input  logic        core_gclk,
  input  logic        core_rst_n,
  input  logic        core_isolate,
  input  logic        write_valid,
  input  logic [33:0] write_word,
  output logic        write_ready,
  output logic        core_pending,
  input  logic        link_clk,
  input  logic        link_gclk,
  input  logic        link_rst_n,
  input  logic        link_isolate,
  output logic [4:0]  read_count,
  output logic [33:0] read_word,
  input  logic        read_pop,
  output logic        link_wake
);

  logic [33:0] storage [16];
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_binary_next;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary_next;
  logic [4:0]  read_gray_synced;
  logic [4:0]  write_gray_synced;
  logic [4:0]  read_binary_synced;
  logic [4:0]  write_binary_synced;
  logic [4:0]  used_next;
  logic        write_taken;
  logic        has_space;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // write side
  assign write_ready = has_space & !core_isolate;
  assign write_taken = write_valid & write_ready;
  assign write_binary_next = write_binary + {4'd0, write_taken};
  assign read_binary_synced = gray_to_binary(read_gray_synced);
  assign used_next = write_binary_next - read_binary_synced;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      has_space <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
      has_space <= used_next != 5'd16;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (write_taken) begin
      storage[write_binary[3:0]] <= write_word;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_synced[i])
    );
  end

  assign core_pending = write_gray != read_gray_synced;

  // read side
  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (link_clk),
      .rst_n    (link_rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_synced[i])
    );
  end

  assign write_binary_synced = gray_to_binary(write_gray_synced);
  assign read_count = link_isolate ? 5'd0 : write_binary_synced - read_binary;
  assign read_word = storage[read_binary[3:0]];
  assign link_wake = write_gray_synced != read_gray;
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge link_gclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
