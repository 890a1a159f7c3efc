module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [10:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [10:0] commit_ptr,
  output logic [10:0] landed_ptr,
  input  logic        read_valid,
  input  logic [10:0] read_addr,
  output logic        read_data_valid,
  output logic [63:0] read_data,
  input  logic [10:0] release_ptr,
  output logic        write_refused
);

  logic [10:0] fill;
  logic        room;
  logic [1:0]  read_here;
  logic [1:0]  write_here;
  logic [1:0]  bank_free;
  logic [1:0]  hold_valid;
  logic [8:0]  hold_addr [2];
  logic [63:0] hold_data [2];
  logic [1:0]  pin_read_en;
  logic [1:0]  pin_write_en;
  logic [8:0]  pin_addr [2];
  logic [63:0] pin_data [2];
  logic [63:0] bank_dout [2];
  logic [63:0] capture [2];
  logic [10:0] commit_seen;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_stage3;
  logic        bank_stage1;
  logic        bank_stage2;
  logic        bank_stage3;

  // room against the reader
  assign fill = write_addr - release_ptr;
  assign room = fill < 11'd1024;
  assign write_refused = write_valid & !room;
  assign write_ready = room & bank_free[write_addr[0]];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign read_here[b] = read_valid & (read_addr[0] == b[0]);
    assign write_here[b] = write_valid & write_ready & (write_addr[0] == b[0]);

    // a read always wins, so a held write can only leave in a cycle without one
    assign bank_free[b] = !hold_valid[b] | !read_here[b];

    // holding register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[b] <= 1'b0;
        hold_addr[b] <= '0;
        hold_data[b] <= '0;
      end else if (flush) begin
        hold_valid[b] <= 1'b0;
      end else if (write_here[b] & (read_here[b] | hold_valid[b])) begin
        hold_valid[b] <= 1'b1;
        hold_addr[b] <= write_addr[9:1];
        hold_data[b] <= write_data;
      end else if (!read_here[b]) begin
        hold_valid[b] <= 1'b0;
      end
    end

    // registers at the sram pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_read_en[b] <= 1'b0;
        pin_write_en[b] <= 1'b0;
        pin_addr[b] <= '0;
      end else if (flush) begin
        pin_read_en[b] <= 1'b0;
        pin_write_en[b] <= 1'b0;
      end else begin
        pin_read_en[b] <= read_here[b];
        pin_write_en[b] <= !read_here[b] & (hold_valid[b] | write_here[b]);
        if (read_here[b]) begin
          pin_addr[b] <= read_addr[9:1];
        end else if (hold_valid[b]) begin
          pin_addr[b] <= hold_addr[b];
        end else if (write_here[b]) begin
          pin_addr[b] <= write_addr[9:1];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_data[b] <= '0;
      end else if (!read_here[b] & hold_valid[b]) begin
        pin_data[b] <= hold_data[b];
      end else if (!read_here[b] & write_here[b]) begin
        pin_data[b] <= write_data;
      end
    end

    sram_512x64 u_sram (
      .clk        (clk),
      .read_en    (pin_read_en[b]),
      .write_en   (pin_write_en[b]),
      .addr       (pin_addr[b]),
      .write_data (pin_data[b]),
      .read_data  (bank_dout[b])
    );

    // A_DOUT arrives late in the cycle, so these flops take it with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[b] <= '0;
      end else begin
        capture[b] <= bank_dout[b];
      end
    end
  end

  // read pipeline beside the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
      bank_stage1 <= 1'b0;
      bank_stage2 <= 1'b0;
      bank_stage3 <= 1'b0;
    end else begin
      read_stage1 <= read_valid & !flush;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
      bank_stage1 <= read_addr[0];
      bank_stage2 <= bank_stage1;
      bank_stage3 <= bank_stage2;
    end
  end

  // bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_data_valid <= read_stage3;
      if (read_stage3) begin
        read_data <= bank_stage3 ? capture[1] : capture[0];
      end
    end
  end

  // A word accepted in cycle t is at the pins or in a holding register after
  // the next edge. The commit of cycle t lands only once both holding
  // registers were seen empty, and the pins have written by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen <= '0;
      landed_ptr <= '0;
    end else if (flush) begin
      commit_seen <= '0;
      landed_ptr <= '0;
    end else begin
      commit_seen <= commit_ptr;
      if (hold_valid == 2'b00) begin
        landed_ptr <= commit_seen;
      end
    end
  end

endmodule
