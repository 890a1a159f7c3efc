package a818_pkg;

  // pixel formats
  localparam logic [1:0] FORMAT_RGB888 = 2'd0;
  localparam logic [1:0] FORMAT_YCBCR422 = 2'd1;
  localparam logic [1:0] FORMAT_MONO8 = 2'd2;
  localparam logic [1:0] FORMAT_MONO12 = 2'd3;

  // transmit fifo word kinds
  localparam logic [1:0] TX_KIND_DATA = 2'd0;
  localparam logic [1:0] TX_KIND_SOF = 2'd1;
  localparam logic [1:0] TX_KIND_EOF = 2'd2;

  // receive fifo word kinds
  localparam logic [2:0] RX_KIND_DATA = 3'd0;
  localparam logic [2:0] RX_KIND_SOFI = 3'd1;
  localparam logic [2:0] RX_KIND_SOFN = 3'd2;
  localparam logic [2:0] RX_KIND_EOFN = 3'd3;
  localparam logic [2:0] RX_KIND_EOFT = 3'd4;
  localparam logic [2:0] RX_KIND_ABORT = 3'd5;

  typedef struct packed {
    logic        enable;
    logic [1:0]  format;
    logic [12:0] pixels;
    logic [11:0] lines;
    logic [11:0] frame_bytes;
    logic [15:0] line_period;
    logic [31:0] hdr_did;
    logic [31:0] hdr_sid;
    logic [31:0] hdr_type;
    logic [31:0] hdr_xid;
  } tx_config_t;

  typedef struct packed {
    logic        enable;
    logic [1:0]  format;
    logic [12:0] pixels;
    logic [11:0] lines;
    logic [31:0] hdr_did;
    logic [7:0]  hdr_type;
    logic [12:0] h_total;
    logic [12:0] h_sync;
    logic [12:0] h_active_start;
    logic [12:0] h_active_end;
    logic [11:0] v_total;
    logic [11:0] v_sync;
    logic [11:0] v_active_start;
    logic [11:0] v_active_end;
    logic [31:0] nco_nominal;
    logic [4:0]  kp_shift;
    logic [4:0]  ki_shift;
    logic [15:0] lock_window;
    logic [23:0] lock_offset;
  } rx_config_t;

  typedef struct packed {
    logic frame_sent;
    logic short_line;
    logic long_line;
  } tx_core_events_t;

  typedef struct packed {
    logic [2:0] code_errors;
    logic [2:0] disparity_errors;
    logic       sync_loss;
  } rx_link_events_t;

  typedef struct packed {
    logic frame_good;
    logic crc_error;
    logic header_error;
    logic sequence_error;
    logic bad_line;
    logic overflow;
    logic underflow;
    logic out_drop;
  } rx_core_events_t;

endpackage
