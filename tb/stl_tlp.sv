class stl_tlp;
  // KINDS
  static const int KIND_MWR  = 0;
  static const int KIND_MSG  = 1;
  static const int KIND_MRD  = 2;
  static const int KIND_CFG  = 3;
  static const int KIND_ATOM = 4;
  static const int KIND_CPL  = 5;
  static const int KIND_CPLD = 6;

  // HEADER
  int unsigned serial;
  logic [1:0]  link;
  logic [2:0]  fmt;
  logic [4:0]  tlp_type;
  logic        td;
  logic        ro;
  logic        ido;
  logic [9:0]  length;
  logic [15:0] id;

  // SIZE AND CONTENT
  int          byte_count;
  int          lines;                   // lines on the interface
  int          kept_lines;              // lines the block stores
  logic [511:0] data [8];

  // PROGRESS
  int          write_index [8];         // per-link line write sequence, for bank rotation
  longint      first_edge;              // first beat taken, or first line at the block's pins
  longint      last_edge;
  bit          complete;
  bit          measure;                 // isolated, counts toward latency
  bit          tail_started;            // transmit: first beat of the last line seen on the link
  longint      vanish_edge;             // receive: waiting when its link fell, may be flushed until then
  bit          discarded;               // transmit: flushed with its link

  function new();
    serial     = 0;
    link       = '0;
    fmt        = '0;
    tlp_type   = '0;
    td         = 1'b0;
    ro         = 1'b0;
    ido        = 1'b0;
    length     = '0;
    id         = '0;
    byte_count = 0;
    lines      = 0;
    kept_lines = 0;
    for (int j = 0; j < 8; j++) begin
      data[j]        = '0;
      write_index[j] = 0;
    end
    first_edge   = 0;
    last_edge    = 0;
    complete     = 1'b0;
    measure      = 1'b0;
    tail_started = 1'b0;
    vanish_edge  = 0;
    discarded    = 1'b0;
  endfunction

  // HEADER FIELDS FROM A KIND
  function void set_kind(input int kind, input int payload_dw, input bit four_dw, input bit digest);
    logic [9:0] dw_count;
    dw_count = payload_dw[9:0];
    td       = digest;
    case (kind)
      KIND_MWR: begin
        fmt      = four_dw ? 3'b011 : 3'b010;
        tlp_type = 5'b00000;
        length   = dw_count;
      end
      KIND_MSG: begin
        fmt      = (payload_dw > 0) ? 3'b011 : 3'b001;
        tlp_type = 5'b10100;
        length   = dw_count;
      end
      KIND_MRD: begin
        fmt      = four_dw ? 3'b001 : 3'b000;
        tlp_type = 5'b00000;
        length   = 10'd16;
      end
      KIND_CFG: begin
        fmt      = (payload_dw > 0) ? 3'b010 : 3'b000;
        tlp_type = 5'b00100;
        length   = 10'd1;
      end
      KIND_ATOM: begin
        fmt      = four_dw ? 3'b011 : 3'b010;
        tlp_type = 5'b01100;
        length   = dw_count;
      end
      KIND_CPL: begin
        fmt      = 3'b000;
        tlp_type = 5'b01010;
        length   = 10'd0;
      end
      default: begin
        fmt      = 3'b010;
        tlp_type = 5'b01010;
        length   = dw_count;
      end
    endcase
    byte_count = header_bytes();
    lines      = (byte_count + 63) / 64;
    kept_lines = (lines > 5) ? 5 : lines;
  endfunction

  // Any Type code, with or without data, keeping the header size, digest and Length
  function void set_type(input logic [4:0] type_code, input bit with_data);
    tlp_type   = type_code;
    fmt[1]     = with_data;
    byte_count = header_bytes();
    lines      = (byte_count + 63) / 64;
    kept_lines = (lines > 5) ? 5 : lines;
  endfunction

  // Byte count as the transmit side derives it from the header
  function int header_bytes();
    int payload;
    payload = (length == 10'd0) ? 4096 : 4 * int'(length);
    return (fmt[0] ? 16 : 12) + (fmt[1] ? payload : 0) + (td ? 4 : 0);
  endfunction

  function logic [1:0] tlp_class();
    return class_of(fmt, tlp_type);
  endfunction

  static function logic [1:0] class_of(input logic [2:0] fmt_code, input logic [4:0] type_code);
    if (type_code == 5'b01010 || type_code == 5'b01011)
      return 2'd2;
    if ((type_code == 5'b00000 && fmt_code[1]) || type_code[4:3] == 2'b10)
      return 2'd0;
    return 2'd1;
  endfunction

  // CONTENT
  function void fill(input stl_tb_random rng, input int unsigned number, input logic [1:0] link_number);
    logic [31:0] dw0;
    serial = number;
    link   = link_number;
    for (int j = 0; j < 8; j++)
      data[j] = rng.line();
    dw0 = {fmt, tlp_type, 1'b0, 3'b000, 1'b0, ido, 1'b0, 1'b0, td, 1'b0, ro, 1'b0, 2'b00, length};
    data[0][31:0]  = dw0;
    data[0][63:48] = id;
    data[0][95:64] = serial;
  endfunction

  // Segments of a receive line that hold received data (the rest is after eop)
  function logic [3:0] receive_care(input int line);
    logic [3:0] care;
    int used_segments;
    used_segments = (byte_count + 15) / 16;
    for (int s = 0; s < 4; s++)
      care[s] = ((line * 4 + s) < used_segments);
    return care;
  endfunction

  // Beats of the last stored line on the transmit side
  function int last_line_beats(input int width);
    int bytes;
    int beats;
    bytes = byte_count - 64 * (kept_lines - 1);
    beats = (bytes + 16 * width - 1) / (16 * width);
    if (beats < 1)
      beats = 1;
    if (beats > 4 / width)
      beats = 4 / width;
    return beats;
  endfunction

  function string describe();
    return $sformatf("tlp %0d link %0d class %0d fmt %b type %b len %0d bytes %0d lines %0d ro %0b ido %0b id %h",
                     serial, link, tlp_class(), fmt, tlp_type, length, byte_count, lines, ro, ido, id);
  endfunction

endclass
