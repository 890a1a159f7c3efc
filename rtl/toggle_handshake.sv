module toggle_handshake (
  input  logic request_clk,
  input  logic request_rst_n,
  input  logic request_isolate,
  input  logic request,
  output logic busy,
  input  logic serve_clk,
  input  logic serve_rst_n,
  input  logic serve_isolate,
  output logic pending,
  input  logic done
);

  logic request_toggle;
  logic request_synced;
  logic served_toggle;
  logic served_synced;

  // request side
  always_ff @(posedge request_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request_toggle <= 1'b0;
    end else if (request && !busy) begin
      request_toggle <= !request_toggle;
    end
  end

  sync_bit u_served_sync (
    .clk      (request_clk),
    .rst_n    (request_rst_n),
    .data_in  (served_toggle),
    .data_out (served_synced)
  );

  assign busy = request_isolate || (request_toggle ^ served_synced);

  // serving side
  sync_bit u_request_sync (
    .clk      (serve_clk),
    .rst_n    (serve_rst_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign pending = !serve_isolate && (request_synced ^ served_toggle);

  always_ff @(posedge serve_clk or negedge serve_rst_n) begin
    if (!serve_rst_n) begin
      served_toggle <= 1'b0;
    end else if (done && pending) begin
      served_toggle <= request_synced;
    end
  end

endmodule
