typedef class stl_tb_random;
typedef class stl_tlp;

class stl_traffic;
  // PROFILES
  static const int PROFILE_WORKLOAD = 0;    // 256-byte writes mixed with one-line TLPs
  static const int PROFILE_RANDOM   = 1;    // every kind, one to five lines
  static const int PROFILE_ORDERING = 2;    // classes, RO and IDO over two requester IDs
  static const int PROFILE_ONE_BEAT = 3;    // fits one beat of the link
  static const int PROFILE_ONE_LINE = 4;
  static const int PROFILE_LONG     = 5;    // five lines
  static const int PROFILE_OVERSIZE = 6;    // six to eight lines

  stl_tb_random rng;
  int unsigned  next_serial;

  function new(input stl_tb_random source);
    rng         = source;
    next_serial = 32'h0000_1000;
  endfunction

  // A TLP of the given kind whose byte count lies in [low, high], if the kind allows it
  function bit try_kind(input stl_tlp tlp, input int kind, input int low, input int high, input int max_payload);
    bit four_dw;
    bit digest;
    bit payload_free;
    int header;
    int first;
    int last;
    four_dw      = rng.chance(50);
    digest       = rng.chance(25);
    payload_free = rng.chance(30);
    if (kind == stl_tlp::KIND_MSG || kind == stl_tlp::KIND_CPL || kind == stl_tlp::KIND_CPLD || kind == stl_tlp::KIND_CFG)
      four_dw = (kind == stl_tlp::KIND_MSG);
    header = (four_dw ? 16 : 12) + (digest ? 4 : 0);
    if (kind == stl_tlp::KIND_MRD || kind == stl_tlp::KIND_CPL) begin
      tlp.set_kind(kind, 0, four_dw, digest);
      return (header >= low && header <= high);
    end
    if (kind == stl_tlp::KIND_CFG) begin
      tlp.set_kind(kind, rng.below(2), four_dw, digest);
      return (tlp.byte_count >= low && tlp.byte_count <= high);
    end
    if (kind == stl_tlp::KIND_MSG && payload_free) begin
      tlp.set_kind(kind, 0, four_dw, digest);
      return (header >= low && header <= high);
    end
    first = (low - header + 3) / 4;
    last  = (high - header) / 4;
    if (first < 1)
      first = 1;
    if (last > max_payload)
      last = max_payload;
    if (first > last)
      return 1'b0;
    tlp.set_kind(kind, rng.range(first, last), four_dw, digest);
    return 1'b1;
  endfunction

  function stl_tlp sized(input int low, input int high, input int max_payload);
    stl_tlp tlp;
    tlp = new();
    for (int attempt = 0; attempt < 40; attempt++) begin
      if (try_kind(tlp, rng.below(7), low, high, max_payload))
        return tlp;
    end
    void'(try_kind(tlp, stl_tlp::KIND_MWR, low, high, max_payload));
    return tlp;
  endfunction

  // A short TLP with the given Type code, whatever its class
  function stl_tlp typed(input logic [4:0] type_code, input logic [1:0] link);
    stl_tlp tlp;
    tlp = new();
    tlp.set_kind(stl_tlp::KIND_MWR, rng.range(1, 24), rng.chance(50), rng.chance(25));
    tlp.set_type(type_code, rng.chance(50));
    tlp.ro  = rng.chance(40);
    tlp.ido = rng.chance(40);
    tlp.id  = rng.chance(50) ? 16'h0100 : 16'h0208;
    tlp.fill(rng, next_serial, link);
    next_serial++;
    return tlp;
  endfunction

  function stl_tlp make(input int profile, input logic [1:0] link, input int width);
    stl_tlp tlp;
    int     count;
    case (profile)
      PROFILE_WORKLOAD: begin
        if (rng.chance(50)) begin
          tlp = new();
          tlp.set_kind(stl_tlp::KIND_MWR, 64, 1'b1, 1'b0);
        end else begin
          tlp = sized(12, 64, 64);
        end
      end
      PROFILE_ONE_BEAT: tlp = sized(12, 16 * width, 64);
      PROFILE_ONE_LINE: tlp = sized(12, 64, 64);
      PROFILE_LONG:     tlp = sized(257, 320, 64);
      PROFILE_OVERSIZE: begin
        count = rng.range(6, 8);
        tlp   = sized(64 * (count - 1) + 1, 64 * count, 1024);
      end
      default: begin
        count = 1;
        if (rng.chance(50))
          count = rng.range(2, 5);
        tlp   = sized((count == 1) ? 12 : 64 * (count - 1) + 1, 64 * count, 64);
      end
    endcase
    if (profile == PROFILE_ORDERING || profile == PROFILE_RANDOM) begin
      tlp.ro  = rng.chance(40);
      tlp.ido = rng.chance(40);
      tlp.id  = rng.chance(50) ? 16'h0100 : 16'h0208;
    end else begin
      tlp.id  = 16'h0100;
    end
    tlp.fill(rng, next_serial, link);
    next_serial++;
    return tlp;
  endfunction

endclass
