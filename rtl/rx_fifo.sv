module rx_fifo
  import a818_pkg::*;
(
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_isolate,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [35:0] write_word,
  input  logic        core_clk,
  input  logic        core_gclk,
  input  logic        core_running,
  input  logic        core_rst_n,
  input  logic        core_isolate,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [35:0] read_word,
  output logic        core_wake
);

  logic [35:0] entry [16];

  // write side
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_link;
  logic [2:0]  write_kind;
  logic        frame_start;
  logic        frame_end;
  logic        full;
  logic        dropping;
  logic        abort_pending;
  logic        abort_write;
  logic        word_write;
  logic        entry_write;
  logic [35:0] entry_data;

  // read side
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_core;
  logic        not_empty;
  logic        load;

  // read pointer into the link domain
  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (link_clk),
      .rst_n    (link_rst_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_link[i])
    );
  end

  assign write_kind = write_word[35:33];
  assign frame_start = (write_kind == RX_KIND_SOFI) || (write_kind == RX_KIND_SOFN);
  assign frame_end = (write_kind == RX_KIND_EOFN) || (write_kind == RX_KIND_EOFT) || (write_kind == RX_KIND_ABORT);
  assign full = link_isolate || write_gray == {~read_gray_link[4:3], read_gray_link[2:0]};

  // a frame cut by a full fifo owes an abort entry, written before anything else
  assign abort_write = abort_pending && !full;
  assign word_write = write_valid && !full && !abort_pending && (frame_start || !dropping);
  assign entry_write = abort_write || word_write;
  assign entry_data = abort_write ? {RX_KIND_ABORT, 33'd0} : write_word;
  assign write_pointer_next = write_pointer + 5'd1;

  // Dropping starts set, so that a frame already under way when the reset ends
  // is dropped up to its end and the core side never sees a word without its SOF.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      dropping <= 1'b1;
      abort_pending <= 1'b0;
    end else begin
      if (entry_write) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (abort_write) begin
        abort_pending <= 1'b0;
      end else if (write_valid && !word_write && !dropping && !frame_start) begin
        abort_pending <= 1'b1;
      end
      if (write_valid) begin
        if (frame_start) begin
          dropping <= !word_write;
        end else if (frame_end) begin
          dropping <= 1'b0;
        end else if (!word_write) begin
          dropping <= 1'b1;
        end
      end
    end
  end

  // The storage clock runs only in cycles that write an entry, since an idle link
  // would otherwise clock all 576 storage flops in every link cycle.
  logic storage_clk;

  clock_gate u_storage_gate (
    .clk       (link_clk),
    .enable    (entry_write),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (entry_write) begin
      entry[write_pointer[3:0]] <= entry_data;
    end
  end

  // write pointer into the core domain
  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_core[i])
    );
  end

  assign not_empty = !core_isolate && write_gray_core != read_gray;
  assign load = not_empty && (!read_valid || read_ready);
  assign read_pointer_next = read_pointer + 5'd1;

  // An entry crosses as held data: it was written before its write pointer left
  // the link domain, and it stays until the read pointer has come back.
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_word <= '0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_valid <= 1'b1;
      read_word <= entry[read_pointer[3:0]];
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // wake on the free clock, also while the output register holds a word
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_wake <= 1'b0;
    end else begin
      core_wake <= not_empty || read_valid;
    end
  end

endmodule
