module event_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_isolate,
  input  logic source_event,
  input  logic dest_clk,
  input  logic dest_rst_n,
  input  logic dest_isolate,
  output logic dest_event
);

  logic event_toggle;
  logic event_held;
  logic seen_synced;
  logic busy;
  logic toggle_synced;
  logic seen_toggle;

  // source side
  // An event that arrives while the previous toggle is still unacknowledged is held
  // and sent after it, so that two events close together never cancel.
  assign busy = source_isolate || (event_toggle ^ seen_synced);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      event_toggle <= 1'b0;
      event_held <= 1'b0;
    end else if (busy) begin
      event_held <= event_held | source_event;
    end else if (source_event || event_held) begin
      event_toggle <= !event_toggle;
      event_held <= 1'b0;
    end
  end

  sync_bit u_seen_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (seen_toggle),
    .data_out (seen_synced)
  );

  // destination side
  sync_bit u_toggle_sync (
    .clk      (dest_clk),
    .rst_n    (dest_rst_n),
    .data_in  (event_toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      seen_toggle <= 1'b0;
    end else begin
      seen_toggle <= toggle_synced;
    end
  end

  assign dest_event = !dest_isolate && (toggle_synced ^ seen_toggle);

endmodule
