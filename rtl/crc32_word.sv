module crc32_word (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        enable,
  input  logic [31:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // reflected crc-32 over four bytes, the byte in data[31:24] first
  function automatic logic [31:0] fold(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int b = 3; b >= 0; b--) begin
      for (int i = 0; i < 8; i++) begin
        feedback = value[0] ^ word[8 * b + i];
        value = (value >> 1) ^ ({32{feedback}} & POLYNOMIAL);
      end
    end
    return value;
  endfunction

  // the fold is linear, so each next-state bit is the parity of masked state and data bits
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = fold(32'd1 << j, 32'd0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] data_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = fold(32'd0, 32'd1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] STATE_MASKS = state_masks();
  localparam logic [31:0][31:0] DATA_MASKS = data_masks();

  // The register holds the complemented state, which is the zlib value. The
  // complement becomes a constant term, the same for a restart and a
  // continued fold, and a restart only clears the state inputs.
  localparam logic [31:0] OFFSET = ~fold(32'hFFFFFFFF, 32'd0);

  logic [31:0] state;
  logic [31:0] next;

  assign state = start ? 32'd0 : crc;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign next[i] = (^(state & STATE_MASKS[i])) ^ (^(data & DATA_MASKS[i])) ^ OFFSET[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (enable) begin
      crc <= next;
    end else if (start) begin
      crc <= '0;
    end
  end

endmodule
