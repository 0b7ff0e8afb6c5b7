class stl_reg_model;
  // ADDRESSES
  static const logic [11:0] ADDR_ID         = 12'h000;
  static const logic [11:0] ADDR_STATUS     = 12'h004;
  static const logic [11:0] ADDR_RX_CORR    = 12'h010;
  static const logic [11:0] ADDR_RX_UNCORR  = 12'h014;
  static const logic [11:0] ADDR_TX_CORR    = 12'h018;
  static const logic [11:0] ADDR_TX_UNCORR  = 12'h01C;
  static const logic [11:0] ADDR_LINK_CONFIG = 12'h100;
  static const logic [11:0] ADDR_BANK_MAP   = 12'h104;
  static const logic [11:0] ADDR_ECC_INJECT = 12'h108;
  static const logic [11:0] ADDR_PORT_INIT  = 12'h10C;
  static const logic [11:0] ADDR_LINK_STATUS = 12'h110;

  static const logic [31:0] ID_VALUE        = 32'h5354_4C00;
  static const logic [31:0] BANK_MAP_RESET  = 32'h4444_4444;

  // LINK-DOMAIN CONFIGURATION
  logic [31:0] link_config;
  logic [31:0] bank_map;
  logic [31:0] ecc_inject;

  function new();
    reset_link();
  endfunction

  function void reset_link();
    link_config = 32'd0;
    bank_map    = BANK_MAP_RESET;
    ecc_inject  = 32'd0;
  endfunction

  function bit mapped(input logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_STATUS, ADDR_RX_CORR, ADDR_RX_UNCORR, ADDR_TX_CORR, ADDR_TX_UNCORR,
      ADDR_LINK_CONFIG, ADDR_BANK_MAP, ADDR_ECC_INJECT, ADDR_PORT_INIT, ADDR_LINK_STATUS:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function bit link_domain(input logic [11:0] address);
    return address >= 12'h100;
  endfunction

  function logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      ADDR_LINK_CONFIG: return 32'h0000_00F3;
      ADDR_BANK_MAP:    return 32'h7777_7777;
      ADDR_ECC_INJECT:  return 32'h0000_0FFF;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  // Write guards against the live link state and the links still busy after going down
  function bit refused(input logic [11:0] address, input logic [31:0] value, input logic [3:0] link_up,
                       input logic [3:0] busy);
    logic [31:0] next;
    logic [3:0]  old_field;
    logic [3:0]  new_field;
    logic [3:0]  blocked;
    next    = value & field_mask(address);
    blocked = link_up | busy;
    if (address == ADDR_LINK_CONFIG) begin
      if (next[1:0] != link_config[1:0] && blocked != 4'd0)
        return 1'b1;
      for (int l = 0; l < 4; l++)
        if (next[4 + l] != link_config[4 + l] && blocked[l])
          return 1'b1;
    end
    if (address == ADDR_BANK_MAP) begin
      for (int b = 0; b < 8; b++) begin
        old_field = bank_map[4*b +: 4];
        new_field = next[4*b +: 4];
        if (old_field != new_field) begin
          if (old_field[2] && blocked[old_field[1:0]])
            return 1'b1;
          if (new_field[2] && blocked[new_field[1:0]])
            return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function void apply(input logic [11:0] address, input logic [31:0] value);
    case (address)
      ADDR_LINK_CONFIG: link_config = value & field_mask(address);
      ADDR_BANK_MAP:    bank_map    = value & field_mask(address);
      ADDR_ECC_INJECT:  ecc_inject  = value & field_mask(address);
      default: ;
    endcase
  endfunction

  // DECODED CONFIGURATION
  function logic [1:0] bifurcation();
    return link_config[1:0];
  endfunction

  function int port_of(input int link);
    return int'(link_config[4 + link]);
  endfunction

  function bit active(input int link);
    logic [3:0] links;
    links = stl_pkg::stl_active_links(link_config[1:0]);
    return links[link];
  endfunction

  // Segments of a link, 0 when the link is absent
  function int width(input int link);
    if (!active(link))
      return 0;
    case (stl_pkg::stl_link_width(link_config[1:0], link[1:0]))
      stl_pkg::WIDTH_X16: return 4;
      stl_pkg::WIDTH_X8:  return 2;
      default:            return 1;
    endcase
  endfunction

  function logic [7:0] bank_set(input int link);
    logic [7:0] set;
    for (int b = 0; b < 8; b++)
      set[b] = bank_map[4*b + 2] && (int'(bank_map[4*b +: 2]) == link);
    return set;
  endfunction

  function bit usable(input int link);
    return active(link) && (bank_set(link) != 8'd0);
  endfunction

  function logic [7:0] inject_banks();
    return ecc_inject[7:0];
  endfunction

  function logic [1:0] inject_mode(input bit transmit);
    logic [1:0] mode;
    mode = transmit ? ecc_inject[11:10] : ecc_inject[9:8];
    return (mode == 2'd3) ? 2'd0 : mode;
  endfunction

endclass
